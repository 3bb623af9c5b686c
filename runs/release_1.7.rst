Release 1.7: register-file writes around resets
================================================

Release 1.6 lost or delayed three kinds of register-file write around a reset of the other domain, and
one CI check was weaker than the requirements. Release 1.7 mends the RTL, adds the bench checks and the
CI check, and is laid out again from its RTL at both levels. It carries the offset-binary DAC format of
release 1.6, whose ECO patches are now part of the RTL, model and bench.

The faults
----------

A write takes effect at the first rising edge of ``cfg_clk_out`` after its handshake (interface
specification, *AXI4-Lite behaviour*), and a cfg edge falls on every other core edge.

* A write of 1 to LOAD_STATUS bit 8 did not show in a read whose handshake came one cfg cycle after the
  write's. The flag was the decoder's ``load_error``, in the core domain. The clear went through the
  request toggle and the start control, one core cycle each, and the register file read a copy loaded
  while ``cfg_clk`` was high, which still held the old value when the read took its data.
* The same clear was lost when ``core_rst_n`` fell in the core cycle after the write's handshake. The
  start control saw the toggle on the edge at which the core reset reached it, and its copy of the toggle
  follows the toggle in reset, so the clear was dropped, while the flag, reset only by ``cfg_rst_n``,
  stayed set.
* A CTRL start or stop whose handshake came one core cycle before ``cfg_rst_n`` fell never acted. The
  core copy of ``cfg_rst_n`` passed two core flops, faster than the register file's own synchronizer
  (two cfg edges), and masked the request on the edge at which the start control would take it.

The first form of the mend (commit 524845a) moved the flag into the register file and held the core copy
of ``cfg_rst_n`` two core edges longer. A review of the changed plan by a reviewer who had not written it
(design review, *Release 1.7*) found that the core copy still masked the register file's last request by
one edge, that a start surviving ``cfg_rst_n`` read CH_START_PTR after the reset had cleared it, and that
in test mode the malformed report was taken by two cfg edges. The second form (commit 5f661fd) takes the
start pointer with the request, delays the core copy to the fifth core edge and holds ``cfg_high`` at 1 in
test mode.

Bench checks
------------

Each check drives its reset at the stated core edge and fails if the reset, the handshake or the read
missed it. On the RTL of release 1.6 (commit 5a85753)::

   BENCH FAIL axil cycle 1582: read of LOAD_STATUS one cfg edge after the W1C handshake: 0x00000107, bit 8 still set
   BENCH FAIL resets cycle 5851: read 0x020 after a W1C clear just before core_rst_n: 0x00050100, expected 0x00000000 (mask 0x00000100)
   BENCH FAIL resets cycle 5969: channel 1: start segment 0 never reached the DAC port

and, from a copy of the bench that runs on after a failure, the stop::

   BENCH FAIL resets cycle 5989: channel 1: still playing 32 cycles after the stop handshake

On the first form of the mend (commit 524845a) the three checks above pass, and the second round's checks
fail::

   BENCH FAIL resets cycle 6392: channel 1: CTRL start handshaking at core edge h, cfg_rst_n falling between h and h+1, started from descriptor 0, expected descriptor 112
   BENCH FAIL resets cycle 6807: channel 1: CTRL start handshaking at core edge h, cfg_rst_n falling between h-2 and h-1, bvalid seen, did not act

The sweep of ``cfg_rst_n`` from 3 core cycles before to 8 after a CTRL start's handshake, with channel 1
started from descriptor 112:

==============  ==================================  ==================================
Fall between    Commit 524845a                      Commit 5f661fd (release 1.7)
==============  ==================================  ==================================
h−4 and h−3     no ``bvalid``, no start             no ``bvalid``, no start
h−3 and h−2     no ``bvalid``, no start             no ``bvalid``, no start
h−2 and h−1     ``bvalid`` seen, no start           ``bvalid`` seen, descriptor 112
h−1 and h       ``bvalid`` seen, descriptor 0       ``bvalid`` seen, descriptor 112
h and h+1       ``bvalid`` seen, descriptor 0       ``bvalid`` seen, descriptor 112
h+1 and h+2     ``bvalid`` seen, descriptor 0       ``bvalid`` seen, descriptor 112
h+2 to h+8      ``bvalid`` seen, descriptor 112     ``bvalid`` seen, descriptor 112
==============  ==================================  ==================================

Two further checks pass on both forms and were
seen to fail on altered copies of the RTL: a core reset after a channel has started and stopped replays
nothing (it fails when the start control's copy of the toggle is reset), and in test mode a W1C clear
shows in a read one ``scan_clk`` cycle later (it fails when the clear acts one edge late).

The router's DRC in CI
----------------------

The flow checks passed any router report of the top while ``signoff/pending`` had a row for it. They now
hold the report to its row (``runs/route_drc.rst``): the count in the row, shorts and end-of-line faults
only, each naming a measurement pin against the notch, with its box on that pin's edge, one of each kind
at each of the 33 pins, and no line left unparsed. ``make route-drc-probe`` runs the check on six bad
reports and sees it refuse each.

Runs
----

Run release-1.7a laid both levels out from the first form of the mend (commit 524845a, the channel with
the offset-binary format in its RTL). The channel gave SIGNOFF PASS (28 passed, setup +14.9 ps, hold
+8.0 ps) and the top's flow checks passed (setup +16.5 ps and hold +16.2 ps in the flow's timer, the 66
listed markers). Run release-1.7b laid the top out again from the second form (commit 5f661fd). Its
sign-off passed 29 checks and failed ``record`` alone, on one figure::

   FAIL  record       17 of 18 items passed, 0 s
           fail excepted_endpoints: 1305, recorded as 1303 (within 0.02)

The change adds two registers to the top (three delay flops of the ``cfg_rst_n`` copy, the report pair
and the register file's flag, against the four flag and clear registers removed), whose scan data pins
are excepted from setup like every ``SI`` pin, so ``runs/signoff.csv`` was brought to the new layouts'
figures. Every own check passed on release-1.7b's layouts.

Run release-1.7 is ``make signoff`` in a clean checkout of commit 0e33a9a in the project's workspace, in
51.6 minutes, with ``make handoff`` after it. It rebuilt both levels from synthesis to GDS with the same
figures as release-1.7a's channel and release-1.7b's top, and gave::

   SIGNOFF PASS awg_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS tegmine_awg: 30 passed; not applicable: frozen, antenna, rebuilt, faults

with every own check passing (flow checks, scan shift, four-state simulation, equivalence, flat timing,
hold report, hold at TT, utilization, IR and the notch pins' DRC). The summaries are in
``runs/signoff/``. ``make handoff`` then built the views in 18.1 minutes, and its port comparison passed
with every arc within 2.5 ps of flat timing (worst 2.2 ps, ``scan_out``'s earliest arc at SS; DAC arcs
within 0.4 ps). ``make cfg-clock-trace`` stopped on this layout, because it named the start control's
pointer register, which the change split into one register per channel, and because the timer printed
the divider net's wire as a range of two equal values. With the script finding the register by query
(commit after 0e33a9a, no stage reads it) it passed on the same build: the cfg registers land 55.4 ps
after the 145 core registers of the start control and the condition unit at SS and 1.1 ps before them at
FF (derates at 1.0), the divider's scan hop adding 86.2 and 41.4 ps. CI (``.ci/run`` on a clean clone with an empty HOME) passed
14 of 14 steps on commit 0e33a9a in 22.6 minutes and on commit b78d0de in 22.2 minutes. Release 1.6's figures are those of its ECO on release 1.5's layouts (run
release-1.6c):

=====================================  ==========================  ==========================
Figure                                 Release 1.6                 Release 1.7
=====================================  ==========================  ==========================
Synthesized cells, channel / top       13,669 / 5,262              13,669 / 5,367
Channel sign-off setup / hold          +22.7 / +9.0 ps             +14.9 / +8.0 ps
Top sign-off setup / hold              +46.5 / +16.3 ps            +52.3 / +8.0 ps
Top hold at FF, functional / shift     +16.3 / +16.3 ps            +16.1 / +8.0 ps
Flat setup at SS                       +18.6 ps                    +9.4 ps
Flat hold at FF                        +9.7 ps                     +8.5 ps
DAC output setup at SS (sign-off)      +58.5 ps                    +52.3 ps
Hold-fix share, channel / top          1.96% / 3.68%               1.75% / 2.36%
Static IR, VDD / VSS, both levels      1.96% / 2.43%               2.11% / 2.54%
Top cell area (sign-off)               1,506 um2                   1,491 um2
Router DRC, channel / top              0 / 66                      0 / 66
Mutants caught, channel / top          28 of 30 / 26 of 30         28 of 30 / 26 of 30
=====================================  ==========================  ==========================

Release 1.6's channel was release 1.5's layout of the two's-complement RTL with four nets routed again;
release 1.7's is a new layout of the offset-binary RTL, whose worst setup path (``u_engine.position`` to
``u_engine.playing``) and worst hold path (``u_gain.product_iq[0]`` to the scan input of
``u_gain.iq_low[0]``) lie in the channel. The top's worst hold is now shift mode's, at the
AXI4-Lite input ``s_axil_wdata[1]`` into the register file. Global routing left five gcell edges of the
top and seven of the channel one track over their capacity, and detailed routing closed them with no
marker beyond the 66 listed ones. The mutants that survive are those traced in ``runs/mutants.rst``.

What failed or was not run
--------------------------

* The bench cannot drive the exact case of the test-mode finding (a malformed packet recorded two
  ``scan_clk`` cycles before a W1C write takes effect), so that case rests on the reasoning in the
  specification's *Clocks*. Bit 8's lag in test mode (3 ``scan_clk`` cycles) was derived and not run.
* The window in which a packet is neither counted nor flagged around ``cfg_rst_n`` (interface
  specification, *Table load*) was derived from the RTL and is not checked by the bench.
* Release 1.7's interface specification left unstated how long the write path takes to empty after the
  last ``tlast`` while channels play (its *Table load* now covers it). Directed simulations with a bench
  written for the purpose and not kept drained 22 writes in up to 57.3 core cycles.
* Sign-off's DRC with other seeds (``runs/drc_windows.rst``) was run on release 1.6's layouts and not on
  release 1.7's.
* Sign-off's rtl check leaves four compare points (``u_regfile.read_addr[1:0]`` and
  ``write_addr[1:0]``, constant 0 in the RTL) to 20,000 random cycles rather than a proof, and passes.
