Flat timing in sign-off's timer
===============================

The flat timing sessions (``make flat-timing``, the flat runs that ``make hold-report`` reads, and
``make hold-tt``) ran in the router's timer until commit 01c5ee5. The router's timer and OpenSTA, the timer
of the sign-off command, disagree on complex cells. On the released top, with the same Liberty and the SPEF
that sign-off extracts, OpenSTA gives the worst functional setup at SS as +13.7 ps, the sign-off figure, and
the router's timer gives -3.5 ps on the same path (``u_cond_unit.result[24]`` to
``g_channel[5].u_channel/cond_bit_q``). Every OA222x2 on it is about 10% slower in the router's timer, for
example C2 to Y 36.03 ps against 32.60 ps at equal slew and load. The project's own checks could therefore
fail where sign-off passes, and pass where it fails.

Change
------

``tools/tools.mk`` names the timer (``STA``, ``run_sta``), and ``flow/common/reports.mk`` and
``flow/common/handoff.mk`` run ``scripts/flat_timing.tcl`` and ``scripts/hold_tt.tcl`` with it. The six
flat sessions, and the two sessions of the TT hold check, run side by side because the timer uses one
thread. The outputs and their format are unchanged, so ``flat_timing_summary.tcl`` and the hold summaries
read them as before. The script needed five changes to run in OpenSTA:

* The net of an unconnected driver pin comes back as NULL, not as an empty list, and passing it on
  crashed the timer (signal 11). Such drivers are skipped, as before.
* The path group names exist only after a first search, and listing them before one crashed the timer.
  One search now runs first.
* Each search frees the paths of the one before, so reading the worst path's slack after the search for
  the failing paths crashed the timer. The slack is read first.
* The timer's messages read ``Warning 366: ...``, where the router, like OpenROAD, writes
  ``[WARNING STA-0366] ...``. Both forms are kept from ``read_sdc`` now. With the old pattern an SDC line
  that matched nothing would have passed unseen.
* The session has one scene, which the arrival report takes by default.

A clock whose registers give no readable arrival now stops the session, where before it left no line and
the summary saw nothing to judge.

``scripts/hold_classes.tcl`` and ``scripts/hold_tt_short_path.tcl`` read the routed database and use its
objects (instances, masters, ``write_verilog`` from the database), so they stay in the router, as does the
census. The port timing of ``make handoff-compare`` sources the flat script and also stays in the router.
The changed script gives the same func FF result there, line for line, as before the change.

Results on the release layouts
------------------------------

Both columns are the routed layouts of release 1.0 as they stand in the build, with the router's SPEF of the
top. Before is ``make THREADS=4 REPORT_DIR=build/reports-router hold-report flat-timing hold-tt`` at
commit 5933a57, after the same command with ``REPORT_DIR=build/reports-opensta`` at commit 01c5ee5. SRAM
timing rests on the typical-only view of the macros, so every slack is an estimate.

========================================  =================  =================
Figure (ps)                               Router's timer     OpenSTA
========================================  =================  =================
func SS setup, core_clk                   +9.1               +9.8
func SS setup, cfg_clk                    +126.1             +138.7
func SS setup, load_clk                   +126.6             +138.6
func SS setup, top's own endpoints        +18.8              +21.6
func SS setup, cond_unit to channel 5     +16.9              +34.2
func hold, SS / TT / FF                   +32.0 / +17.9      +32.0 / +17.9
                                          / +10.0            / +10.0
shift SS setup, scan_clk                  +2415.2            +2454.5
shift hold, SS / TT / FF                  -13.3 / -12.3      +26.2 / +17.9
                                          / -12.9            / +10.0
core_clk insertion / skew, SS             436.4 / 29.8       436.6 / 29.7
cfg_clk insertion, SS                     466.8              467.2
scan_clk skew, shift SS                   348.3              348.2
SRAM pins against the mean, SS            -40.5 to -27.9     -40.5 to -27.9
hold at TT, func / shift endpoints        63,623 / 94,267    63,598 / 94,241
flat timing                               FAIL               FAIL
hold report                               FAIL               PASS
hold at TT                                FAIL               PASS
========================================  =================  =================

The clock figures agree within 0.4 ps, and functional hold within 0.1 ps. Flat timing still fails, on the
clock figures alone (``core_clk`` and ``cfg_clk`` insertion at SS, ``scan_clk`` skew in shift mode). The
hold-fix shares of the hold report do not change, because its classes come from the router's sessions.

The shift-mode hold miss at ``cfg_clk_out`` is gone. The forwarded clock is timed as data against
``scan_clk`` at the register that the SDC's mean-arrival helper picks as reference, and the helper takes
another path in each timer. At TT the router's timer captured at
``g_channel[4].u_channel/u_engine.u_prefetch.g_buffer[4].g_word[1].data[47]`` (327.2 ps) with 11.7 ps of
reconvergence credit, OpenSTA at ``g_channel[4].u_channel/u_gain.qi_high[2]`` (284.1 ps) with none::

   router's timer   311.17 arrival   323.50 required   -12.33 slack (VIOLATED)
   OpenSTA          311.16 arrival   292.08 required   +19.08 slack (MET)

The data path is the same to 0.01 ps. The shift-mode setup at ``scan_out[11]`` is budgeted against the
same reference and gains 39 ps, probably for the same reason. The other setup gains at SS were not traced
path by path.

With sign-off's SPEF of the top (``TOP_SPEF=build/ref/top_signoff.spef``, func at SS only) the path of the
finding has +13.8 ps, against sign-off's +13.7 ps. The worst setup, +9.8 ps, stays inside channel 2
(``u_engine.sample_data[20]``), a path that sign-off times in the channel's own run. That SPEF moves the
clock figures: ``core_clk`` insertion 453.3 ps and skew 46.3 ps at SS, against 436.6 and 29.7 ps with the
router's extraction.

Refused inputs
--------------

Each changed script was run once on a bad input. The missing SPEF and the copy without hold buffers went
through make. The SDC with a port that the netlist lacks (one line added to a copy of the functional SDC),
and the arrival report replaced by one that prints nothing readable, ran the script directly at func SS
and func FF.

========================  ================================================================================
Input                     Result
========================  ================================================================================
no top SPEF               ``Error: cannot read file``, summary FAIL (the func run at SS stopped early)
SDC port not there        ``Warning 366: ... port 'meas_valid_unknown' not found.``, summary FAIL
                          (2 SDC messages)
hold2132, hold2133 out    ``make hold-tt-short-path``: hold at TT FAIL, -10.3 ps at
                          ``u_fifo.g_entry[8].entry_data[11]``, and 1 loaded net without parasitics
unreadable arrival        ``no clock arrival read at the 30347 registers of core_clk``, summary FAIL
                          (the func run at FF stopped early)
========================  ================================================================================

The copy without its hold buffers now also fails the parasitic check, because OpenSTA finds the joined
net (``input1336/Y``) unannotated, where the router's timer only warned.

Unchecked
---------

The endpoint count of the TT hold check is 25 lower in functional mode and 26 lower in shift mode. In
functional mode the router's timer counts the 26 unconnected carry outputs (``CON``) as endpoints, and
``cfg_clk_out`` at the port, where OpenSTA counts the pin of its output buffer (``output1351/Y``) and the
divider's clock pin. None of them changes a hold figure.

OpenSTA warns in every search that ``load_clk`` has no common period with ``core_clk`` or ``cfg_clk``. The
crossings carry their own bounds, and the warning was not followed further.

The plain ``sta`` session has no layout database, so the SDC's mean-arrival helper counts the 30 SRAM
clock pins among the registers, where sign-off, which reads the layout, leaves them out. With 30 of 30,318
pins, each about 40 ps early, the mean moves by about 0.04 ps, though the register chosen as reference may
differ.

Each flat session takes 200 to 280 s and 2.1 GB, against about 10 s in the router, so ``make flat-timing``
takes about 5 minutes and ``make hold-tt`` about 4.
