Top-level mutants
=================

The sign-off command draws 30 mutants over all modules of ``tegmine_awg`` and 20 more in control
logic, and runs the twelve bench runs on each. The top's bar is 26 of 30 in the first draw and 14 of
20 in the second. Every run below is ``signoff run signoff/tegmine_awg.toml --only
bench,mutants,coverage``, with ``-j 4`` for the first three and ``-j 2`` for the rest. The draw
depends only on the RTL. The first three runs judge the same mutants. Before the fourth run the clock
mux wrapper was mapped to library cells (commit 379bb86), which moved the first draw by one mutant
(see *Draw after the clock mux change*). The last three runs judge that moved draw. The run at
5933a57 repeats the count on the release before the bench change of *Test mode*.

=====================================  ========  ========  ========  ========  ========  ========
Run at commit                          bb059a2   4d0380c   d9ddd50   e681c66   5933a57   d3ded44
=====================================  ========  ========  ========  ========  ========  ========
bench, coverage                        pass      pass      pass      pass      pass      pass
all modules, caught                    25 of 30  25 of 30  25 of 30  25 of 30  25 of 30  26 of 30
all modules, equivalent / set aside    1 / 1     1 / 1     1 / 1     1 / 1     1 / 1     1 / 1
control logic, caught                  17 of 20  17 of 20  18 of 20  18 of 20  18 of 20  18 of 20
``samples_per_cycle``                  1.0       1.0       1.0       1.0       1.0       1.0
=====================================  ========  ========  ========  ========  ========  ========

Survivors
---------

The five survivors of the first draw at d9ddd50, as the report names them::

   3   rtl/awg_seq_engine.v:316: g_channel[0].u_channel.u_engine.drain[0] stuck at 1
   7   rtl/awg_clock_reset.v:140: the value after 'load_reset_seen <= 1'b0;' inverted
   12  rtl/awg_fifo_async.v:118: 'core_rst_n & storage_empty' stuck at 1, in the logic of u_fifo.read_idle
   26  rtl/awg_seq_engine.v:316: g_channel[5].u_channel.u_engine.drain[0] inverted
   29  rtl/awg_prefetch.v:136: desc_valid_next[5] inverted in 'buffer_onehot & desc_valid_next',
       in the logic of g_channel[1].u_channel.u_engine.u_prefetch.post_wait

None of them changes a port value for inputs that the specification allows. Each was traced through
the RTL. Mutant 7 was also built by hand in a copy of the RTL, and internal signals were counted in a
diagnostic build of the bench. Neither is kept, because the bench may not look inside the design.

Drain counter (3 and 26). Both mutants keep ``drain`` from reaching 0, so the datapath clock gate
of one channel stays enabled while the channel is stopped. The gated registers (the E2 sample and
gain, and E3 to E6) then load zeros while no valid sample passes, and the DAC register masks its data
with the valid bit, so every port keeps its value. The enable's behaviour is stated in *Clocks* of the
specification, but the sign-off command fails a bench that refers inside ``dut`` or binds into it.
An assertion in the RTL would not help either, because the mutants run on the netlist that Yosys
reads, which has no assertions.

FIFO reset handshake (7). The mutant sets ``load_reset_seen`` wherever the reset request should clear
it, so the core side of the FIFO leaves reset 2 cycles after the request ends instead of 3. In the
resets run and both reset_min runs, every release came exactly one cycle early (53 releases), and the
load side was in reset throughout. The flag exists for a request that ends before the load side has
been seen in reset. That round trip took at most 7 core cycles, while the shortest request allowed by
*Resets* of the interface specification lasted 11 (``load_rst_n`` for 8 load_clk cycles). An earlier
release can only move ``s_axis_tready`` up by a load_clk cycle, and the interface specification gives
only an upper bound for that (16 cycles).

FIFO status (12). With the mutant, ``read_idle`` follows only the output register, so it differs from
the RTL in two ways. First, while the core side of the FIFO is in reset it reads idle. The decoder's
own reset masks this from the start control, and only LOAD_STATUS bit 1 shows it, during a
``load_rst_n``. The interface specification does not state what bit 1 reads during a reset. Second, it
reads idle in the one cycle in which a word first appears behind the synchronizer. That is the same as
one more cycle of synchronizer latency, which the specification leaves open. The start control cannot
act on that cycle for a load that the specification orders before a start. Such a word was accepted
at the port before the CTRL handshake and reached the core side at most 3.1 ns after its acceptance,
while no start was released earlier than 5.5 ns after its handshake (both measured over the twelve
runs). In all twelve runs the cycle never met a start ready for release.

Prefetch wait flag (29). The inverted bit belongs to the TN role's term for buffer 5, so it acts only
while TN is held in buffer 5. A buffer is taken by the lowest pending role in the order N, T, NN, NT,
TN, TT, and the TN and TT roles are emptied together at every boundary, cut-over, halt or start. TT is
therefore never held without TN, so when TN is allocated at most four buffers are taken, and TN always gets one
of buffers 0 to 4. The diagnostic build confirmed that TN was never in buffer 5 in any run. The
mutant is equivalent, and the command's proof did not finish within its time.

Bench changes
-------------

The bench now checks cfg_clk_out against core_clk and the AXI4-Lite port against the forwarded
clock's edges, as *Clocks* of the specification and *AXI4-Lite behaviour* of the interface
specification state them:

* every edge of ``cfg_clk_out`` falls on a rising ``core_clk`` edge, and it toggles on each one once
  the core domain has run for 8 cycles,
* every AXI4-Lite output changes only at a rising edge of ``cfg_clk_out``,
* ``awready`` and ``wready`` are equal. They rise only in the cycle after an edge that saw a request
  with no write outstanding, and from 16 edges after a reset they always do. ``arready`` follows the
  same rules for reads,
* ``bvalid`` and ``rvalid`` rise within two cycles of their handshakes and hold, with their response
  and data, until ``bready`` or ``rready``.

The master was always ready for responses, so the register test now holds ``bready`` and ``rready``
off for 0 to 5 cycles, drawn from a random stream of its own so that the other runs keep their
sequences.

Each check was seen to fail on a bad input. In the mutated design of the first run, mutant 25 (the
divider stuck at 0) fails every run with "cfg_clk_out missed a rising core_clk edge while the core
domain runs". Mutant 22 (the cfg reset synchronizer stuck at 1, so the register file starts unreset)
fails with "s_axil_bresp changed while s_axil_bvalid waits for s_axil_bready". Both were caught before
too, by other checks. Four faults were then made by hand in copies of the register file, which were
not kept, and the register test failed on each with the check meant for it:

=============================================  ===============================================================
Fault                                          First failure
=============================================  ===============================================================
awready and wready held for two cycles         s_axil_awready high without a write request at the edge before
arready one cycle late                         read request not accepted in the next cycle
rdata reloaded while rvalid waits              s_axil_rdata or s_axil_rresp changed while s_axil_rvalid waits
bvalid dropped without bready                  s_axil_bvalid dropped before s_axil_bready
=============================================  ===============================================================

With the responses held off, the command's control mutant 97 (``s_axil_bvalid`` cleared without
``bready``) is now caught by the register test ("s_axil_bvalid dropped before s_axil_bready"), which
takes the control draw from 17 to 18 of 20. All twelve runs pass in Verilator and in the four-state
simulator. Mutant 8 (the cfg clock mux's
functional input inverted) is caught in every run: while core_rst_n acts, cfg_clk_out stays high. The
new checks do not see it, because the mux feeds the register file and the port alike, so the two
stay in step.

LOAD_STATUS during load_rst_n
-----------------------------

*Register map* of the interface specification now states that LOAD_STATUS bits 0 to 2 read 0 while
``load_rst_n`` holds the FIFO and the decoder in reset, from 6 core_clk cycles after it falls until
it rises. The RTL was read to confirm this and is unchanged. The core side of the FIFO enters reset
3 core cycles after ``load_rst_n`` falls (the core-side synchronizer and ``fifo_core_active``), and
``read_idle`` and the decoder's idle term include that reset. The status registers take the new
value at the next core edge on which ``cfg_clk`` is high, so the bits read 0 at most 5 core cycles
after the fall.

The resets test now waits 8 core cycles into its ``load_rst_n``, reads LOAD_STATUS, and checks bits
2:0 against 000. The reset is held until the read has finished and for at least the 10 load_clk
cycles it lasted before. All twelve runs pass (``--only design,bench``). The read draws one address
from the main random stream, so the rest of the resets run has a different sequence.

The check was seen to fail on the FIFO status mutant (12 above, 11 in the last run's draw). Its
resets run stops with::

   BENCH FAIL resets cycle 4763: read 0x020 during load_rst_n: 0x00020002, expected 0x00000000 (mask 0x00000007)

The mutant is now caught, by the resets run alone.

Draw after the clock mux change
-------------------------------

Mapping the clock mux to an inverter and an AO22 cell changed the text of its expressions, so the
draw of the last run lost mutant 8 (the cfg mux's functional input inverted, caught before) and
gained a new one, numbered 24::

   24  rtl/clock_mux.v:12: g_channel[0].u_channel.test_mode stuck at 0 at pin A of
       u_clock_reset.u_load_mux.u_select_inverter

The other 29 mutants are the same, and those numbered 9 to 24 before are now 8 to 23. With the
input stuck at 0 the load_clk root is the OR of ``load_clk`` and ``scan_clk``. The bench holds
``test_mode`` and ``scan_clk`` at 0 in every run, so this mutant changes nothing that it drives.
Against the same draw the bench of ff5fd85, before the LOAD_STATUS check, catches 24 of 30, with
mutants 11 and 24 surviving along with the four below (``signoff run signoff/tegmine_awg.toml --only
mutants -j 2``, run with that commit's resets test and all else at e681c66).

The survivors of the last run are 3, 7, 24, 26 and 29. Mutants 3, 7, 26 and 29 are those of the
earlier draw and are explained above.

Test mode
---------

Mutant 24 ties the input of the load clock mux's select inverter to 0, so the load root is the OR of
``load_clk`` and ``scan_clk`` while ``test_mode`` is 1, and ``load_clk`` alone otherwise. A run in
test mode with ``load_clk`` held low cannot see it, because the OR then passes ``scan_clk`` as the RTL
does. *Modes* of the interface specification now states that ``core_clk`` and ``load_clk`` have no
effect while ``test_mode`` is 1, held at either level or running, and that with ``scan_en`` at 0 the
block works as in ``func`` with ``scan_clk`` as its only clock (``cfg_clk`` at the ``scan_clk`` rate,
resets of at least 12 ``scan_clk`` cycles, entry and return with all clocks low). The RTL was read to
confirm this and is unchanged. Each mux is an AO22 whose functional leg is gated by the inverted
select, the cfg mux bypasses the divider, and ``clock_delay`` is a wire in the RTL.

The loads run now ends with a test mode phase. The functional clocks stop low, ``test_mode`` rises,
``load_clk`` is raised and held high, and ``scan_clk`` runs at 10 ns. All three resets are applied
for 12 ``scan_clk`` cycles. A waveform packet and a descriptor packet are then loaded on the
AXI4-Stream port, ID and LOAD_STATUS are read on ``cfg_clk_out``, a 16-sample stop segment is started
through CTRL and compared sample by sample at the DAC port, and RUNNING is read after it. The phase
ends with every domain in reset, ``test_mode`` falls with all clocks low, and the resets are released
as at power-on before ID and LOAD_STATUS are read in ``func``. The phase lasts about 150 ``scan_clk``
cycles, and the twelve runs took 5.4 s in the command's bench check, against 5.7 s before. Because a
run now toggles ``scan_clk``, the design's clock list gives it a period of 10 ns instead of none (the
bench check fails a toggled clock without one). Two existing checks were adapted: the check that
``cfg_clk_out`` changes only at rising ``core_clk`` edges rests during the phase, and the AXI4-Lite
handshake check restarts its 16-edge count at each ``cfg_clk_out`` edge that sees ``cfg_rst_n`` low,
which in ``func`` repeats what the ``core_clk`` side already did.

Each new check was seen to fail on a bad input. Mutant 24 was applied by hand in a build of the
command's mutated design with the new bench (``+signoff_mutant=24``), and the loads run stops with::

   BENCH FAIL loads cycle 5296: test mode: s_axis_tready high while load_rst_n holds the port in reset

The same failure came from a hand-made copy of the mux with the inverter's input tied to 0, in
Verilator and in the four-state simulator. The other checks were seen to fail on faults made by hand
in a copy of the RTL, each acting only in test mode or only after it, chosen at run time and not kept.
The first failure of each, after ``test mode:`` where the message has it:

==============================================  =========================================================
Fault                                           First failure
==============================================  =========================================================
``s_axis_tready`` held low                      s_axis_tready low 16 scan_clk cycles after load_rst_n
                                                and core_rst_n rose
``arready`` raised while ``cfg_rst_n`` acts     AXI4-Lite ready or valid high while cfg_rst_n holds the
                                                register file
cfg root stopped                                s_axil_arready not high within 16 scan_clk cycles
cfg root stopped after a read address           s_axil_rvalid not high within 16 scan_clk cycles
cfg root stopped once ``awvalid`` rises         s_axil_awready and s_axil_wready not high within 16
                                                scan_clk cycles
cfg root stopped once ``bready`` rises          s_axil_bvalid not high within 16 scan_clk cycles
``rdata`` bit 0 inverted                        ID reads 0x54415700
``rresp`` set to SLVERR                         read 0x000: response 2, expected OKAY
``bresp`` set to SLVERR                         write 0x010: response 2, expected OKAY
``tready`` low after two words                  AXI4-Stream word 2 not accepted in 32 scan_clk cycles
packet count one higher                         LOAD_STATUS 0x00030007 after two packets, expected
                                                0x00020007
core root stopped                               LOAD_STATUS 0x001a0007 after two packets, expected
                                                0x00020007
CTRL start bits dropped                         channel 5 played 0 of 16 samples
``dac_data`` bit 0 inverted on valid samples    channel 5 sample 0 is 0x800d9f94, expected 0x800d9f95
``dac_data`` bit 0 set while not valid          channel 5 dac_data 0x00000001 while dac_valid is low
``dac_valid`` hidden on the sixth sample        channel 5 paused after 5 of 16 samples
``dac_valid`` one cycle longer                  channel 5 played more than 16 samples
RUNNING bits set                                RUNNING reads 0x0000003f after the stop segment
packet count one higher after test mode         read 0x020 after test mode: 0x00010007, expected
                                                0x00000007 (mask 0xffffffff)
``rdata`` bit 0 inverted after test mode        read 0x000 after test mode: 0x54415700, expected
                                                0x54415701 (mask 0xffffffff)
==============================================  =========================================================

With the core root stopped, the load side still left reset, because the frozen core side held the
FIFO's reset handshake released, so ``s_axis_tready`` rose. The LOAD_STATUS read caught that fault
instead, with the count of the earlier part of the run. All twelve runs pass in Verilator and in the
four-state simulator.

At d3ded44 the command catches mutant 24 in the loads run, and the first draw reaches 26 of 30
(86.7%). The draw is the same as at e681c66 and 5933a57, and the survivors are 3, 7, 26 and 29, as
explained under *Survivors*. In control logic 18 of 20 are caught, as before. With the pending row
removed, the same command at ef02be8 (a comment and an unused counter of the bench changed) gives
``PASS mutants 2 of 2 items passed`` with the same counts, and bench and coverage pass (99.7% of
lines and branches, as before).

The phase also runs on the netlists. ``signoff run signoff/tegmine_awg.toml --only gatesim -j 2``
at d3ded44 passed 24 of 24 items, every run on the synthesized and the routed netlist of release 1.0
from three random starts and from all ones. There the scan legs of the cfg and load muxes take
``scan_clk`` from the core tree, as the layout flow connects them.

Channel
-------

The channel's sign-off runs the same bench through the top. At d9ddd50, ``signoff run
signoff/awg_channel.toml --only bench,mutants,coverage -j 4`` passed bench, coverage and mutants:
28 of 30 caught over all modules (one more drain counter bit and a bank arbiter term survive) and 19
of 20 in control logic.

At e681c66, ``signoff run signoff/awg_channel.toml --only bench,coverage -j 2`` passed both with
the new resets test. At d3ded44 the same command passed both with the test mode phase (100% of lines
and branches). The channel's mutants were not run again.

What stays open
---------------

The top meets its bar with 26 of 30, so ``tegmine_awg:mutants`` is removed from ``signoff/pending``.
It meets it with no margin, so a change of the RTL that moves the draw onto one more equivalent
mutant opens the check again. The four survivors keep the datapath clock gate open while a channel
is stopped, bring ``s_axis_tready`` forward within the bound that *Resets* of the interface
specification gives, or cannot be reached, and none changes a port for inputs that the
specification allows. The equivalence of mutant 29 rests on the argument above, because the
command's proof did not finish.

Release 1.6
-----------

The ECO's configurations draw their mutants from the patched RTL under ``build/eco/src`` and hold them
to the same bars. The patched RTL differs from release 1.5 only in the inversion of the two DAC sign
bits, and the draw put no mutant there. Both runs below gave the same draws and the same verdicts,
mutant by mutant:

* before, the ECO's full sign-off (``signoff run signoff/awg_channel_eco.toml`` and
  ``signoff/tegmine_awg_eco.toml``) in the working build, whose excerpts were recorded in
  ``runs/signoff`` at f931117. Its patched sources are byte for byte those of 54ff3c5, and the
  patches, design files, RTL, bench and model have not changed since 7b09cba.
* after, ``signoff run signoff/tegmine_awg_eco.toml --only design,bench,coverage,mutants -j 4`` and
  the same for ``signoff/awg_channel_eco.toml`` at 54ff3c5, each with its own ``--out``.

======================================  ==============  ==============  ==============  ==============
Figure                                  Top, before     Top, after      Channel,        Channel,
                                                                        before          after
======================================  ==============  ==============  ==============  ==============
design, bench, coverage                 pass            pass            pass            pass
all modules, caught                     26 of 30        26 of 30        28 of 30        28 of 30
all modules, equivalent / set aside     1 / 1           1 / 1           0 / 1           0 / 1
control logic, caught                   18 of 20        18 of 20        19 of 20        19 of 20
control logic, equivalent / set aside   1 / 1           1 / 1           2 / 0           2 / 0
lines / branches covered                99.7% / 99.7%   99.7% / 99.7%   100% / 100%     100% / 100%
======================================  ==============  ==============  ==============  ==============

``signoff run ... --only design,bench`` at 54ff3c5 passed at both levels (top 17 of 17 bench items,
channel 15 of 15). The mutants check took 441 s at the top and 181 s in the channel.

Survivors in release 1.6
~~~~~~~~~~~~~~~~~~~~~~~~

=====  =======  ===============================================================  ==========================
Level  Number   Change                                                           Verdict
=====  =======  ===============================================================  ==========================
top    3, 26    ``drain[0]`` stuck at 1 and inverted (channels 0 and 5)          no port changes
top    7        ``load_reset_seen`` set where the FIFO reset request clears it    within the tready bound
top    29       ``desc_valid_next[5]`` inverted in the TN role's wait flag        equivalent
top    91       reset lost on ``read_in_macro`` of channel 0's descriptor SRAM    no port changes
top    100      ``load_length[9]`` inverted in ``load_offset``                    equivalent
chan.  10       ``stream_select[0]`` inverted in ``contested``                    free in the specification
chan.  30       ``drain[1]`` inverted                                            no port changes
chan.  105      ``~contested`` stuck at 0 in ``stream_grant``                     free in the specification
=====  =======  ===============================================================  ==========================

None of them changes a DAC sample, ``dac_valid``, an AXI4-Lite or AXI4-Stream output or a status bit
in a way that the specification rules out, so the bench has no new check. Each was traced through the
RTL as follows. The bank arbiter mutants were also measured in a diagnostic build that is not kept,
because the bench may not look inside the design.

Mutants 3, 7, 26 and 29 are those of release 1.5's draw. ``awg_seq_engine.v``, ``awg_prefetch.v`` and
the FIFO reset handshake of ``awg_clock_reset.v`` are as they were when *Survivors* above was written
(the handshake moved from line 140 to 151 when the divider got its own clock mux), so that analysis
stands.

Drain counter bit 1 (30). The counter is read with bit 1 inverted, so after a stop it counts through
six nonzero values instead of four, and after a reset through two. The datapath clock gate therefore
stays open two cycles longer each time, the case of 3 and 26 with a shorter tail. E2 loads zeros
while no sample is selected, E3 to E6 only carry words whose valid bit is 0, and E7 masks its data with
the valid bit, so every DAC port keeps its value.

Descriptor SRAM capture (91). Without its reset, ``read_in_macro`` takes ``chip_enable &
~write_enable`` once more in the first reset cycle, and is 0 from the second on because
``chip_enable`` is reset. A descriptor read that is in flight when ``rst_n`` falls is therefore
captured into the wrapper's ``read_data`` one cycle after reset begins, where the RTL drops it. The
only readers of ``desc_read_data`` are the prefetch buffers, through ``landing_q`` and the descriptor
clock gate, both enabled by ``desc_tag_valid``, which is cleared by the same reset. After reset every
use of the register follows a capture of its own read, which overwrites it. Only the content of an
unread register changes.

Stream queue offset (100). The inverted bit acts only for segments of four words or fewer (``short``),
where ``load_length`` is below 5 and the mutant loads 512 + L into ``offset`` instead of L. For such a
segment ``more`` is 0 either way: a wait segment sets ``replay``, and otherwise ``offset <
segment_length`` is false for L and for 512 + L alike. Without ``more`` the stream makes no request,
so ``stream_grant`` is 0 and the offset's address never reaches a bank. ``offset`` is loaded again at
every later load. A start clears ``current_length`` to 0 and a stop or halt clears ``running``, so
until that load no request can be made either. The mutant is equivalent.

Bank arbiter (10 and 105). The stream yields its bank to a prefetch read while its queue holds four
or more words, and always wins below that (``stream_urgent``). Mutant 10 makes the stream on bank 0
ignore a prefetch request for bank 0, and makes the stream on banks 1 to 3 yield to a prefetch request
for bank 0 as well as for its own bank. Mutant 105 lets the stream read only when its queue is low,
and it then always wins. In both the urgent term is intact, so every stream word arrives in time and
the queue never runs dry. What changes is which of the stream and a prefetch read takes a bank in a
given cycle, and that reaches the ports in two ways only.

* A prefetch word can land later. A sample would change only if a chosen buffer's word landed after its
  use, that is after the advance for the first sample's word and after the following cycle for the other
  three. The tightest case is a wait segment X entered by a cut-over that passed through another wait
  segment in the same cycle, so that all six buffers are fetched from *b*\ :sub:`X` on. In the cycle *t*
  = *b*\ :sub:`X` + 16 in which the bound first allows it, X cuts over through its taken successor, also
  a wait segment, to that segment's taken successor (the TT buffer). The six descriptors become usable
  in *t* − 12, *t* − 11 and *t* − 9 to *t* − 6, and each bank gets one word request from each of them in
  those cycles. Without a conflict the TT word of the first sample lands 2 cycles before it is needed.
  Each cycle in which the stream takes that bank while these requests wait delays it by up to one cycle,
  and in the RTL only an urgent stream read can do so. Mutant 10 takes bank 0 at most twice in that
  window (two reads in a row, when a wait segment of 4n + 1 words wraps to its word 0), because while
  bank 0 has a request it yields on banks 1 to 3 and reads them only when its queue is low, once in two
  cycles. Mutant 105 reads once in two cycles at most. The diagnostic build measured the margin at every
  advance of every channel: 1 cycle at least in the RTL and with mutant 105, and 0 with mutant 10, so no
  word was late.
* A table write retires in a different cycle, because the write queue takes the first cycle in which
  its bank carries no read. That moves ``wr_credit`` at the channel, LOAD_STATUS bit 0 and the release
  of a start that waits for an empty write path, by a cycle or so. The interface specification
  (*Table load*, *Conflicts*) says only that a write waits for a free cycle of its bank and is never
  lost. It gives no stream read schedule, so the bench cannot tell the mutants' cycle from the RTL's.

The margin was measured on copies of the patched RTL with each mutant written in by hand, with a
monitor in a copy of the bench that reads the prefetch buffers' ``word_valid`` and the engine's
``advance`` and ``chosen_select``. The stimulus was a test of random programs played for 1,500 cycles
at a time on six channels: 287 runs of wait segments only, with a result in every cycle so that every
wait cuts over at its earliest cycle and lengths of 5 to 14 words in seven mixes, and 64 runs with 40
to 80% wait segments among codes 0 to 2, lengths of 5 to 16 words and a result every 1 to 3 cycles. A run
has over a thousand advances. Every run passed the bench's own comparison with the model. The margins
agree with the count above, but they rest on that search and not on a proof.

*Arbitration* in the specification still says that the stream always wins, and *Buffers and queues*
that the stream reads each word 8 cycles before its first sample. The RTL reads up to eight words
ahead and yields until its queue runs low, as its comment says. No port shows the difference, and the
documents were left as they are here.

Open items of release 1.6
~~~~~~~~~~~~~~~~~~~~~~~~~

No check was added, and the patches in ``eco/`` and the ECO's design files are unchanged. The top
meets its bar with no margin (26 of 30) and the channel with two (28 of 30), as in release 1.5. The
channel's survivors 10 and 105 could only be caught by a check of when table writes retire, which
would first need a read schedule in the specification that the RTL follows. The equivalence of mutants 29
and 100 rests on the arguments above, because the command's proofs did not finish. The gate-level runs,
the four-state simulator and the command's other checks were not run for this record.
