Top-level mutants
=================

The sign-off command draws 30 mutants over all modules of ``tegmine_awg`` and 20 more in control
logic, and runs the twelve bench runs on each. The top's bar is 26 of 30 in the first draw and 14 of
20 in the second. Every run below is ``signoff run signoff/tegmine_awg.toml --only
bench,mutants,coverage -j 4``. The draw depends only on the RTL, which did not change, so every run
judges the same mutants.

=====================================  ===========  ===========  ===========
Run at commit                          bb059a2      4d0380c      d9ddd50
=====================================  ===========  ===========  ===========
bench, coverage                        pass         pass         pass
all modules, caught                    25 of 30     25 of 30     25 of 30
all modules, equivalent / set aside    1 / 1        1 / 1        1 / 1
control logic, caught                  17 of 20     17 of 20     18 of 20
``samples_per_cycle``                  1.0          1.0          1.0
=====================================  ===========  ===========  ===========

Survivors
---------

The five survivors of the first draw, as the report names them::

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

Channel
-------

The channel's sign-off runs the same bench through the top. At d9ddd50, ``signoff run
signoff/awg_channel.toml --only bench,mutants,coverage -j 4`` passed bench, coverage and mutants:
28 of 30 caught over all modules (one more drain counter bit and a bank arbiter term survive) and 19
of 20 in control logic.

What stays open
---------------

The top holds at 25 of 30 against a bar of 26. Every survivor is invisible at the ports for the
inputs that the specification allows, or is unreachable, so no further test catches them. The draw
and the RTL stay as they are. ``tegmine_awg:mutants`` stays in ``signoff/pending``.

One survivor would fall to a rule that the interface specification does not yet have. The RTL reads
LOAD_STATUS bits 0 to 2 as 0 while the FIFO and the decoder are in reset. If *Register map* stated
that, a read of LOAD_STATUS during ``load_rst_n`` would catch mutant 12 and bring the top to 26 of 30.
Such a read, tried in a copy of the resets run that was not kept, failed on mutant 12 (bits 2:0 read
010) and passed on the RTL (000).
