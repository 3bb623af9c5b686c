Release 1.4
===========

Release 1.4 is the design of commit 4ac06b5 with the sign-off record of commit 934677b. ``make signoff``
ran once in a clean clone of commit 934677b with an empty HOME (run release-1.4, 33.7 minutes): it built
both levels from synthesis to GDS, ran the sign-off command on each level and then the project's own
checks, all in one pass with nothing renewed; ``make -k own-checks`` (7.5 minutes) and ``make handoff``
(0.5 minutes, every view built) ran after it.
Both levels give SIGNOFF PASS and every own check passes. SRAM timing rests on the typical-only view of
the macros, so every slack is an estimate.

What changed since release 1.3
------------------------------

* The channel keeps no extra hold at its DAC pins (commit 6c743c9). The 35 ps it kept there dated from a
  top with no cell on the DAC buses, and left one or two hold buffers on each DAC bit inside the channel,
  25 to 65 ps at SS on the path that set the top's setup. The channel has 709 hold buffers (786 before).
  Record: ``runs/route_wns.rst``.
* load_clk's tree and its gated branches are rooted on BUFx12f, not on the trunk's BUFx24 (commit
  4ac06b5), which takes the top's own VSS drop from 2.06% (run release-1.4-first) to 1.69%. Record: the
  last part of ``runs/ir_drop.rst``.
* ``make dac-reference`` splits the worst DAC output's required time into its reference register's
  arrival and the rest, on the flow's parasitics and on sign-off's (commit 0895fb7).
* The row ``tegmine_awg-route-wns`` left ``signoff/pending``: the flow's own setup reading of the top is
  +21.5 ps.

The floorplans, the outline and the RTL are those of release 1.3.

Sign-off summary
----------------

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS awg_channel: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   figures: synth_cells=13699 die_area_um2=8985.4 core_area_um2=8777.2 cell_area_um2=2942.2
            wire_length_um=1.2582e+05 power_mw=25.973 setup_slack_ns=0.022706 hold_slack_ns=0.008987

.. code-block:: text

   PASS  slack        36 of 36 items passed, 121 s
   PASS  ir           2 of 2 items passed, 258 s
   PASS  drc          3 of 3 items passed, 781 s
   PASS  mutants      2 of 2 items passed, 795 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS tegmine_awg: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   figures: synth_cells=5262 die_area_um2=62668 core_area_um2=62532 cell_area_um2=1496.6
            wire_length_um=1.3641e+05 power_mw=162.63 setup_slack_ns=0.040566 hold_slack_ns=0.016229
            exceptions=18 excepted_endpoints=1303

The lock check reads "not applicable" in a clone outside the project's workspace, as in CI. Mutants:
channel 28 of 30 (control 19 of 20), top 26 of 30 (control 18 of 20). Sign-off's static IR at the top
is 1.38%. The top's slack by mode and corner (ps), from sign-off's slack check (``report.json``), where
functional setup at SS is set by the FIFO's read data (+40.6 ps) and the DAC outputs read +40.9 ps at
their reference register's late arrival (``make dac-reference``):

==========  ======  ======  ======  ======  ======  ======
Mode        setup                   hold
----------  ----------------------  ----------------------
\           SS      TT      FF      SS      TT      FF
==========  ======  ======  ======  ======  ======  ======
func        +40.6   +120.7  +161.8  +41.1   +24.5   +16.2
shift       +1,944  +1,963  +1,971  +41.1   +24.5   +16.2
==========  ======  ======  ======  ======  ======  ======

The channel: setup +22.7, +94.7 and +126.1 ps and hold +31.3, +16.5 and +9.0 ps at SS, TT and FF, the
same in both modes for hold.

Project's own checks
--------------------

=========================  =======  ==============================================================
Check                      Result   Figure
=========================  =======  ==============================================================
flow checks                pass     setup +17.7 ps (channel) and +21.5 ps (top) at SS, hold +9.7
                                    and +16.4 ps; router DRC 0 and 66 (listed)
scan shift                 pass     16 chains of 1,892 to 1,901 flops through the top
four-state simulation      pass     6 channels, outputs checked at 559 clock edges
equivalence                pass     both routed netlists against the RTL (exit 0)
flat timing                pass     setup, hold, insertion and skew met in both modes at every corner
hold report                pass     channel 1.96%, top 3.70%, design 2.10% at FF
hold at TT                 pass     +17.5 ps functional and in shift mode
utilization and SLVT       pass     L 63.1% of contents, SLVT at most 12.7% of cells
static IR                  pass     VDD 1.96%, VSS 2.33% over both levels; top 1.32% and 1.69%
DAC reference              run      worst DAC output at SS on sign-off's parasitics: +15.2 ps early
                                    with credit, +40.9 ps late, +21.2 ps at the mean arrival
=========================  =======  ==============================================================

The floorplan check ran in CI on commit d5c7c3f, whose floorplans these are (61.3% of the L at
placement, 214 port buffers in place); CI on the release commits is recorded below.

Flat timing (``make flat-timing``, OpenSTA), worst slack per group and clock figures:

.. code-block:: text

   func   SS     setup  core_clk             18.6          0.0        0
   func   FF     hold   core_clk              9.7          0.0        0
   shift  SS     hold   scan_clk             32.1          0.0        0
   shift  TT     hold   scan_clk             17.5          0.0        0
   shift  FF     hold   scan_clk              9.7          0.0        0

   func   SS     core_clk          29012      326.1     30.9
   func   SS     cfg_clk             171      350.8      7.6
   func   SS     load_clk           1134      161.6      8.6
   func   TT     core_clk          29012      259.9     27.0
   func   FF     core_clk          29012      225.8     26.1
   shift  SS     scan_clk          30318      345.0     51.3
   shift  TT     scan_clk          30318      270.3     39.7
   shift  FF     scan_clk          30318      231.6     34.3

   SRAM clock pins against the registers' mean: -46.3 to -22.6 ps at SS, -29.9 to -7.0 ps at FF
   worst DAC output, flat: +59.6 ps at SS (dac_data[96], channel 3)

The top's hold-fix share rose from 2.43% to 3.70% (683 hold buffers of its own), most of them on input
ports and scan hops, within the 7% budget; the design's share is 2.10%.

``make pin-table clock-table port-table scan-table``, ``make pictures`` and ``make handoff-compare`` wrote
the integration tables, the pictures and the comparison from a working build of commit 4ac06b5 whose
top ``final.def`` is the same file as the release build's (sha256 fab23fcc...). The comparison of the
top's Liberty with flat timing finds, at SS, the DAC buses' latest output 28.5 ps and the AXI4-Lite
outputs' up to 35.5 ps later in flat timing than in the views, which carry no derate.

Hold report (``make hold-report``, release 1.4 build): its summary, and its table of classes at FF cut
to the cell counts of both levels and the top's share and slack:

.. code-block:: text

   level                        hold  delay  fix (um2) cells (um2)   share    budget     WNS FF    WNS SS    WNS TT
   awg_channel                   709      0      57.66      2942.2   1.96%    205.96        9.7      32.1      17.5
   tegmine_awg (own cells)       683      2      55.45      1496.6   3.70%    104.76       16.2      41.1      24.5
   design (6 channels)          4937      2     401.43     19150.1   2.10%   1340.50        9.7      32.1      17.5

   class                   channel cells   top cells   top share   top slack (ps)
   SRAM input                        430           0       0.00%                -
   input port                        183         360       1.94%             35.7
   scan hop between leaves            79          29       0.14%             20.6
   scan input port                    14          57       0.32%             35.7
   output port                         0          67       0.42%             32.6
   clock crossing                      0          73       0.38%             32.9
   register to register                0          41       0.22%             42.5
   scan hop within a leaf              0          37       0.18%             23.9
   scan enable                         3          12       0.06%            118.8
   channel input                       0           5       0.03%             31.1
   no timed path                       0           4       0.02%                -

The top's input ports (AXI4-Lite, AXI4-Stream and the measurement bus, 0 ps of minimum input delay
against the registers' mean arrival) carry most of its hold buffers, as in release 1.3 (269 there).

CI (``.ci/run``, the test command ``make ci``) passed 12 of 12 steps on a clean clone of commit 5f380fa
(release 1.4 with its documents) with an empty HOME, in 13.5 minutes. The earlier clean clone of commit
d5c7c3f (release 1.3 design with the DAC reference report) passed 12 of 12 in 13.3 minutes.

Weaknesses seen and left alone: the top's netlist still holds 611 logic cells of the ``*xp*`` kinds that
the layout's do-not-use list names, added by the timing-driven global placement, whose stage loads the
database without that list (recorded for release 1.3). Mending it moves the layout: run xp-dont-use
removed them and missed ``scan_clk``'s shift-mode skew and insertion (``runs/dont_use.rst``). Hold at FF inside the channel (+9.7 ps flat, +9.0 ps in the channel's sign-off) and
``scan_clk``'s shift-mode skew at SS (51.3 ps against 60) are the thinnest margins. The top's Liberty
views carry no derate on their delay arcs (the comparison above), which the integration notes state.
Both the do-not-use cells and the ``scan_clk`` skew were mended in release 1.5 (``runs/release_1.5.rst``).
