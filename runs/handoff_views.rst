Timing views of the top
=======================

The top's Liberty views of release 1.5 could not be used by chip timing as they stood. Compared with flat
timing of both levels in the sign-off timer, their delay arcs lacked the 5% on-chip variation derate (the
latest DAC output 30.5 ps short at SS, ``s_axis_tready`` 13.6 ps), the AXI4-Lite arcs were related to the
falling edge of ``core_clk``, ``cfg_clk_out`` had no arc, and the resets had hold arcs that the block's SDC
does not have. The views are now corrected by the block's own timing at its ports, and every arc agrees with
flat timing within the tolerance of the integration notes (*Accuracy of the views*).

Cause
-----

The router's model writer (``flow/tegmine_awg/9_views.tcl``) applies the derates to the setup and hold arcs
but not to the clock-to-output and clock tree path arcs. The sign-off timer's own writer was tried on the same
session at SS and is no better: its DAC arcs were equal to the router's at 10 fF (508 ps), the same with the
derates as with them set to 1.0, it writes one arc per output with no earliest delay, no arc at all for the
AXI4-Lite ports, and a ``cfg_clk_out`` arc related to itself with negative delays. Neither writer can be told
to derate, so the tables are corrected afterwards.

Both writers trace the AXI4-Lite ports back to ``core_clk``, since ``cfg_clk_out`` is an output. Liberty can
describe a divided clock (a ``generated_clock`` group), but the sign-off timer ignores it: with such a group
and no SDC clock on the pin, a test netlist left the registers on the block's ``cfg_clk_out`` unclocked. A
setup arc related to an output pin is read and timed, with pessimism removal at that pin, once the chip's SDC
creates the divided clock there.

Fix
---

``make tegmine_awg-handoff-views`` runs the release's writer unchanged, one corner a session, on the layouts
named by ``HANDOFF_TOP`` and ``HANDOFF_CHANNEL``. A session of the sign-off timer per corner
(``flow/tegmine_awg/views_ports.tcl``, the three side by side) then times every port of the top from its
routed netlist, SPEF, the channel's Liberty and the views' SDC, with ``scripts/port_figures.tcl``, and the
forwarded clock at the seven loads of the writer's output tables. ``flow/tegmine_awg/views_liberty.tcl``
scales the writer's delay tables by the derates, keeps one arc of each check per port, related to the edge
that the SDC counts from, and moves each table so that it gives the timer's figure at zero slew and the
views' load. It adds the ``core_clk`` to ``cfg_clk_out`` arcs and drops the resets' hold arcs. At SS it moved
813 arcs; after the derate, the largest move of a top-only arc was 0.5 ps and of a DAC arc 0.4 ps.

``make handoff-compare`` now runs the flat port timing in the sign-off timer (``scripts/port_timing.tcl``,
the three corners side by side), times AXI4-Lite against ``cfg_clk_out`` at its pin as the SDC does, and
fails where an arc is related to another edge than flat timing counts from, differs by more than 2.5 ps,
has no flat figure or is missing. ``make handoff-compare-probe`` refuses a damaged view.

Results
-------

All figures come from this build of release 1.5 (the routed layouts of commit 1166589, copied from the
release build): release 1.5's views written by ``make tegmine_awg-views`` at commit f46b2fa, the corrected
views and the flat sessions from ``make THREADS=4 handoff`` on this branch. Both columns are compared with the
same flat sessions. A difference is the Liberty's figure less the flat one, at zero slew and the views'
loads, and the worst over each group is given.

=========================  ================  =======  =======  =======  ======  ======  ======
Ports, check               Edge (after)      SS       TT       FF       SS      TT      FF
                                             before   before   before   after   after   after
=========================  ================  =======  =======  =======  ======  ======  ======
``dac_*`` latest           core_clk rise     -30.5    -23.5    -20.1    +0.4    +0.4    +0.3
``dac_*`` earliest         core_clk rise     +28.3    +21.9    +18.7    -0.2    -0.2    -0.2
AXI4-Lite inputs, setup    cfg_clk_out rise  -378.2   -277.3   -218.1   0.0     0.0     0.0
AXI4-Lite inputs, hold     cfg_clk_out rise  +412.2   +301.2   +236.2   0.0     0.0     0.0
AXI4-Lite outputs, latest  cfg_clk_out rise  +381.4   +279.9   +220.5   0.0     0.0     0.0
AXI4-Lite outputs, first   cfg_clk_out rise  +403.6   +295.2   +231.7   0.0     0.0     0.0
AXI4-Stream inputs, setup  load_clk rise     -0.2     -0.1     0.0      0.0     0.0     0.0
AXI4-Stream inputs, hold   load_clk rise     -0.5     -0.3     -0.2     0.0     0.0     0.0
``s_axis_tready`` latest   load_clk rise     -13.6    -10.0    -8.0     0.0     0.0     0.0
``s_axis_tready`` first    load_clk rise     +12.4    +9.1     +7.4     0.0     0.0     0.0
Measurement, setup         core_clk rise     -0.3     -0.2     -0.2     0.0     0.0     0.0
Measurement, hold          core_clk rise     -0.4     -0.2     -0.1     0.0     0.0     0.0
``cfg_clk_out``, 4 edges   core_clk rise     no arc   no arc   no arc   0.0     0.0     0.0
``scan_out`` earliest      core_clk fall     +38.4    +27.0    +20.1    +2.3    +1.2    -0.6
``core_rst_n`` setup       core_clk rise     -295.5   -234.5   -203.0   0.0     0.0     0.0
=========================  ================  =======  =======  =======  ======  ======  ======

Before, the AXI4-Lite arcs were related to ``core_clk``'s falling edge, and the figures above compare them with
flat timing counted from ``cfg_clk_out``'s rising edge at its pin, so most of their difference is that
clock's own latency (363 to 450 ps at SS). The reset's setup arc before was the ordinary check, which credits
the capturing register's clock latency that the SDC's bound ignores. Every difference after lies within
0.05 ps, except on the two paths that pass through a channel: the DAC buses (0.4 ps, pessimistic) and
``scan_out`` (2.3 ps at SS, optimistic for hold, through the channel's exit lockup latch). The edges of
``cfg_clk_out`` at SS are 363.2 to 418.8 ps (rising) and 387.1 to 450.0 ps (falling) after the rising edge of
``core_clk``. From ``build/reports/handoff_compare.txt``::

   SS     dac_data         max       192  core_clk rise         549.3     548.9      0.4     -0.4  dac_data[138]
   SS     scan_out         min        16  core_clk fall         586.3     584.0      2.3      2.3  scan_out[0]
   SS     cfg_clk_out      max rise    1  core_clk rise         418.8     418.8      0.0     -0.0  cfg_clk_out
   port comparison: PASS, every arc within 2.5 ps of flat timing

The first comparison ran with a tolerance of 1.0 ps and failed on 17 ``scan_out`` arcs at SS and TT (up to
+2.3 ps). The tolerance of 2.5 ps was set after that run, from the derivation in the integration notes.

Refused inputs
--------------

``make handoff-compare-probe`` copied the SS view, moved the latest arc of ``dac_data[37]`` by -7.5 ps (three
tolerances) and ran the comparison on it against the same flat sessions. It failed at that arc alone, and the
target passed::

   SS: dac_data[37] max differs by -7.4 ps
   the port comparison refused the view with dac_data[37] made optimistic

Release 1.5's views fail the same comparison with 2,277 problems, among them the relations (``the setup arc of
cfg_rst_n is related to core_clk fall, flat timing counts from core_clk rise``), the resets' hold arcs and
the missing arcs of ``cfg_clk_out``.

The chip's SDC of the integration notes was tried by hand on a test netlist that holds the SS view, a
``core_clk`` port and three registers (an AXI4-Lite master on ``cfg_clk_out``, a register reading
``s_axil_rdata[0]`` and one reading ``dac_data[0]``). The divided clock's latency came from the new arc
(409.8 ps late, 354.6 ps early), pessimism of 55.2 ps was removed at the block's pin, and the DAC arc was
taken underated (516.6 ps). Without the instance derates the same arcs read 1.05 and 0.95 times as much.
With the block's own ``core_clk`` pin as the master's source, the timer had not finished its first update
after 30 minutes, and it had not after 45 s without the instance derates either, while the same netlist with
the view's clock tree path and pulse width arcs taken out, or with the chip's port as source, finished at once.

Unchecked
---------

The table above is from release 1.5's layouts. On release 1.6's layouts (run release-1.6 of the ECO record)
the comparison passed with the same worst arcs, 2.3 ps for ``scan_out``'s earliest arc at SS and 0.4 ps on the
DAC arcs, and its full table was not copied here. The arcs are compared at zero
slew and the views' loads only, not across their tables. The latest arc of ``scan_out`` is the writer's,
derated, because the functional SDC makes its setup false, so flat timing has nothing to check it against.
No view of shift mode is written. ``make clock-table`` was first not run through make: its flat shift
sessions (``make flat-timing-runs TIMING_MODES=shift``) and the comparison above fed
``scripts/clock_table.tcl`` directly. On the build of run release-1.6c it ran through make (12 minutes,
with the flat sessions of both modes again) and wrote the committed table unchanged but for the run named
in its first line. The views' correcting session and the flat sessions use the same SDC, so an error in the SDC is
not found by the comparison. No port path passes an SRAM, so the port figures do not rest on the SRAMs' typical-only views. The flat
sessions derate those views by 10%, and the clock figures of the integration tables that come from them are
estimates.
