Release 1.5
===========

Release 1.5 is the design of commit 1166589 with the sign-off record of commit f6a0ef6. ``make signoff``
ran once in a clean clone of commit f6a0ef6 with an empty HOME (run release-1.5, 29.2 minutes): it built
both levels from synthesis to GDS, ran the sign-off command on each level and then the project's own
checks, all in one pass with nothing renewed; ``make -k own-checks`` (6.6 minutes), ``make handoff``
(0.4 minutes, every view built), ``make dac-reference`` and ``make pictures pin-table clock-table
port-table scan-table`` (5.0 minutes) ran after it in the same clone. The pictures and integration tables
in ``doc/`` are that run's (commit f45e0a6). The top's routed ``final.def`` is the same file as run
xp-leg's (sha256 0ca80e9b...).
Both levels give SIGNOFF PASS and every own check passes. SRAM timing rests on the typical-only view of
the macros, so every slack is an estimate.

An earlier run of the same script on a clean clone of commit 1166589 (run release-1.5-first) gave the
same sign-off summary lines and figures at both levels; its machine was restarted before its later
steps were read, so it is not quoted further.

What changed since release 1.4
------------------------------

* The scan legs of the cfg, load and divider registers are timed once no leg loads the ``scan_clk``
  port (commit eed86b5). The stage had read the core registers' reference arrival while the three muxes'
  scan inputs still hung on the port's net, about 40 ps late at SS, and had carried offsets that made up
  for it on one layout only. ``scan_clk``'s flat skew in shift mode is now ``core_clk``'s: 34.7 ps at SS
  (51.3 in release 1.4). Record: ``runs/scan_leg.rst``.
* The top's global placement keeps to the layout's do-not-use list (commit 1166589). Release 1.4's top
  held 611 logic cells of the ``*xp*`` kinds that the list names; release 1.5 holds none. Record:
  ``runs/dont_use.rst``.
* ``make notch-drc`` runs the kit's DRC deck on a clip around the 33 pins on the notch edges (commit
  09a79ea), and stands in for the router's markers there. It is seen to fail on a probe shape
  (``make notch-drc-probe``). Record: last part of ``runs/route_drc.rst``.
* The integration notes say that the GDS outline layer draws the L itself (commit a883dc2).

The floorplans, the outline, the channel's layout and the RTL are those of release 1.4.

Sign-off summary
----------------

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS awg_channel: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   figures: synth_cells=13699 die_area_um2=8985.4 core_area_um2=8777.2 cell_area_um2=2942.2
            wire_length_um=1.2582e+05 power_mw=25.973 setup_slack_ns=0.022706 hold_slack_ns=0.008987

.. code-block:: text

   PASS  slack        36 of 36 items passed, 86 s
   PASS  ir           2 of 2 items passed, 194 s
   PASS  drc          3 of 3 items passed, 635 s
   PASS  mutants      2 of 2 items passed, 700 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS tegmine_awg: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   figures: synth_cells=5262 die_area_um2=62668 core_area_um2=62532 cell_area_um2=1506.3
            wire_length_um=1.3784e+05 power_mw=162.83 setup_slack_ns=0.046519 hold_slack_ns=0.01627
            exceptions=18 excepted_endpoints=1303

``signoff run --release`` (the release bars, with nothing open) then ran on the same build of each level,
each into a folder of its own: SIGNOFF PASS for both (``awg_channel``: 27 passed; ``tegmine_awg``: 29
passed), with the same figures and ``"release": true`` in each ``report.json``.

The lock check reads "not applicable" in a clone outside the project's workspace, as in CI; in the
working checkout ``signoff lock`` gives LOCK PASS. Mutants: channel 28 of 30 (control 19 of 20), top 26
of 30 (control 18 of 20). Sign-off's static IR at the top is 1.36% on VDD and 1.38% on VSS. The top's
slack by mode and corner (ps), from sign-off's slack check (``report.json``), where functional setup at
SS is set by the channel reset's register in the spine (+46.5 ps, into channel 4's ``rst_n``) and the
DAC outputs read +58.5 ps:

==========  ======  ======  ======  ======  ======  ======
Mode        setup                   hold
----------  ----------------------  ----------------------
\           SS      TT      FF      SS      TT      FF
==========  ======  ======  ======  ======  ======  ======
func        +46.5   +172.5  +229.6  +42.8   +25.7   +16.3
shift       +1,944  +1,963  +1,972  +42.8   +25.7   +16.3
==========  ======  ======  ======  ======  ======  ======

The channel: setup +22.7, +94.7 and +126.1 ps and hold +31.3, +16.5 and +9.0 ps at SS, TT and FF, the
same in both modes for hold (the channel's layout is release 1.4's).

Project's own checks
--------------------

=========================  =======  ==============================================================
Check                      Result   Figure
=========================  =======  ==============================================================
flow checks                pass     setup +17.7 ps (channel) and +39.0 ps (top) at SS, hold +9.7
                                    and +16.6 ps; router DRC 0 and 66 (listed)
scan shift                 pass     16 chains of 1,892 to 1,901 flops through the top
four-state simulation      pass     6 channels, outputs checked at 559 clock edges
equivalence                pass     both routed netlists against the RTL (exit 0)
flat timing                pass     setup, hold, insertion and skew met in both modes at every corner
hold report                pass     channel 1.96%, top 3.68%, design 2.09% at FF
hold at TT                 pass     +17.5 ps functional and in shift mode
utilization and SLVT       pass     design 63.2% routed, SLVT at most 13.8% of cells (top)
static IR                  pass     VDD 1.96%, VSS 2.43% over both levels; top 1.32% and 1.79%
notch DRC                  pass     no metal or via marker at the 33 pins on the notch edges
DAC reference              run      worst DAC output at SS on sign-off's parasitics: +29.4 ps early
                                    with credit, +58.3 ps late, +35.4 ps at the mean arrival
=========================  =======  ==============================================================

The floorplan check ran in CI on the release design (recorded below); the floorplans are those of
release 1.4.

Flat timing (``make flat-timing``, OpenSTA), worst slack per group and clock figures:

.. code-block:: text

   func   SS     setup  core_clk             18.6          0.0        0
   func   FF     hold   core_clk              9.7          0.0        0
   shift  SS     hold   scan_clk             32.1          0.0        0
   shift  TT     hold   scan_clk             17.5          0.0        0
   shift  FF     hold   scan_clk              9.3          0.0        0

   func   SS     core_clk          29012      349.5     34.7
   func   SS     cfg_clk             171      356.8      7.2
   func   SS     load_clk           1134      166.0      8.0
   func   TT     core_clk          29012      276.8     31.1
   func   FF     core_clk          29012      239.9     29.9
   shift  SS     scan_clk          30318      349.0     34.7
   shift  TT     scan_clk          30318      275.1     31.1
   shift  FF     scan_clk          30318      238.3     29.9

   SRAM clock pins against the registers' mean: -49.9 to -21.4 ps at SS, -32.5 to -6.0 ps at FF

Against release 1.4, ``core_clk``'s insertion at SS rose from 326.1 to 349.5 ps (limit 380) and its
skew from 30.9 to 34.7 ps (limit 60): the top's tree behind the do-not-use list is a little deeper
(``runs/dont_use.rst``). ``scan_clk``'s skew fell from 51.3 to 34.7 ps.

Hold report (``make hold-report``, release 1.5 build): its summary, and its table of classes at FF cut
to the cell counts of both levels and the top's share and slack:

.. code-block:: text

   level                        hold  delay  fix (um2) cells (um2)   share    budget     WNS FF    WNS SS    WNS TT
   awg_channel                   709      0      57.66      2942.2   1.96%    205.96        9.7      32.1      17.5
   tegmine_awg (own cells)       638      0      55.37      1506.3   3.68%    105.44        9.3      42.8      22.8
   design (6 channels)          4892      0     401.36     19159.8   2.09%   1341.18        9.3      32.1      17.5

   class                   channel cells   top cells   top share   top slack (ps)
   SRAM input                        430           0       0.00%                -
   input port                        183         246       1.44%             28.1
   scan hop between leaves            79          24       0.12%             21.1
   clock crossing                      0         184       1.11%             32.2
   scan input port                    14          45       0.25%             28.7
   register to register                0          52       0.30%             57.6
   output port                         0          34       0.19%             21.3
   scan enable                         3           6       0.03%            120.2
   scan hop within a leaf              0          21       0.10%             22.1
   channel output                      0          12       0.06%             41.0
   no timed path                       0           8       0.04%                -
   channel input                       0           6       0.03%             32.6

The top has 45 hold buffers fewer than in release 1.4 (683). Input ports carry fewer (246, were 360)
and clock crossings more (184, were 73); the cause of that shift between classes was not traced. Every
class stays within the 7% budget at every corner.

Hand-off comparison (``make handoff``, part of the same run): at SS the DAC buses' latest output is 30.1
ps and the AXI4-Lite outputs' up to 34.2 ps later in flat timing than in the top's Liberty views, which
carry no derate; ``cfg_clk_out`` leaves the top 386.9 to 420.4 ps after ``core_clk``'s pin at SS.

CI (``.ci/run``, the test command ``make ci``) passed 13 of 13 steps on a clean clone of commit f45e0a6
(release 1.5 with its pictures and tables) with an empty HOME, in 13.7 minutes; its floorplan check read
61.3% of the L at placement and 214 port buffers in place. The earlier clean clone of commit 6f9bf8c (the
release 1.4 design with the notch DRC check) passed 13 of 13 in 14.7 minutes.

Weaknesses seen and left alone: hold at FF inside the channel (+9.0 ps in its sign-off, +9.7 ps flat) and
the top's hold in shift mode at FF (+9.3 ps flat, at ``u_regfile.write_data[21]``) are the thinnest
margins. The top's Liberty views carry no derate on their delay arcs (the comparison above), which the
integration notes state. The top's own VSS drop is 1.79% of its 2%.
