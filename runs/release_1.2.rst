Release 1.2
===========

Release 1.2 is the design of commit 0ae4e4a. ``make signoff`` ran in a clean clone of that commit with an
empty HOME: it built both levels from synthesis to GDS, ran the sign-off command on each level and then
the project's own checks. ``awg_channel`` gave SIGNOFF PASS. ``tegmine_awg`` failed only its record
check, whose recorded setup slack and wire length the new layout had moved beyond the tolerance; those
figures were renewed with ``--record`` on the same build (commit e1f9bd2, a file that no stage reads),
and the whole sign-off of the top, run again on that build and that commit, gave SIGNOFF PASS. SRAM
timing rests on the typical-only view of the macros, so every slack is an estimate. CI passed 12 of 12
steps on a clean clone of 0ae4e4a with an empty HOME, in 15 minutes.

What changed since release 1.1
------------------------------

* The lockup latches of the scan chains stand beside the last flop of the part before them, so the cfg
  tree stays in the west column. The flow's relaxation of scan data pins leaves the hops out of lockup
  latches, which keep their bound of one core_clk period (commit 23a18d5).
* The divider's register has a clock mux of its own (RTL wrapper change, commit b923605) and a scan leg
  from the core tree. The divider's output net gets no tree. The scan legs may tap any node of the core
  tree, and their aims carry the offsets that flat timing measured (commit 52ebc50).
* The shift hold stage pads the inputs against the flat reference register (commit f57a2d3) and routes
  again both nets of any short that routing left (commit 0ae4e4a).
* A scripted tree of equal wire lengths to the channel pins was built and dropped
  (``runs/clock_tree.rst``).

Sign-off summary
----------------

.. code-block:: text

   SIGNOFF PASS awg_channel: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   figures: synth_cells=13699 die_area_um2=8985.4 core_area_um2=8777.2 cell_area_um2=2951
            wire_length_um=1.2568e+05 power_mw=25.97 setup_slack_ns=0.016323 hold_slack_ns=0.009499

.. code-block:: text

   PASS  slack        36 of 36 items passed, 111 s
   PASS  exceptions   3 of 3 items passed, 215 s
   PASS  drc          3 of 3 items passed, 1577 s
   PASS  mutants      2 of 2 items passed, 1664 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS tegmine_awg: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   figures: synth_cells=5248 die_area_um2=68390 core_area_um2=68134 cell_area_um2=1528.7
            wire_length_um=1.3635e+05 power_mw=163.12 setup_slack_ns=0.032415 hold_slack_ns=0.008119
            exceptions=18 excepted_endpoints=1303

The first run of the top, before the record was renewed, gave the same figures and failed only
``record`` (setup slack 0.032415 against the recorded 0.008519 ns, wire length 1.3635e+05 against
1.4868e+05 um). Mutants: channel 28 of 30, top 26 of 30 (control 18 of 20). The top's slack by mode
and corner (ps):

==========  ======  ======  ======  ======  ======  ======
Mode        setup                   hold
----------  ----------------------  ----------------------
\           SS      TT      FF      SS      TT      FF
==========  ======  ======  ======  ======  ======  ======
func        +32.4   +190.1  +260.3  +38.0   +24.6   +16.0
shift       +1,903  +1,938  +1,956  +38.0   +21.3   +8.1
==========  ======  ======  ======  ======  ======  ======

Project's own checks
--------------------

=========================  =======  ==============================================================
Check                      Result   Figure
=========================  =======  ==============================================================
flow checks                pass     both levels, both modes; router DRC 0 and 66 (listed)
scan shift                 pass     16 chains of 1,892 to 1,901 flops through the top
four-state simulation      pass     6 channels, outputs checked at 559 clock edges
equivalence                pass     both routed netlists against the RTL (exit 0)
flat timing                FAIL     clock insertion alone; setup, hold and skew met
hold report                pass     channel 2.18%, top 6.41%, design 2.51% at FF
hold at TT                 pass     +17.9 ps functional, +17.1 ps in shift mode
utilization and SLVT       pass     L 63.7% of contents, SLVT at most 14.2% of cells
static IR                  pass     VDD 2.46%, VSS 2.40% over both levels
=========================  =======  ==============================================================

Flat timing (``make flat-timing``, OpenSTA), worst slack per group and clock figures:

.. code-block:: text

   func   SS     setup  core_clk              9.8          0.0        0
   func   FF     hold   core_clk             10.0          0.0        0
   shift  SS     hold   scan_clk             32.0          0.0        0
   shift  TT     hold   scan_clk             17.1          0.0        0
   shift  FF     hold   scan_clk              3.5          0.0        0

   func   SS     core_clk          29012      437.1     26.8
   func   SS     cfg_clk             171      336.7      4.5
   func   SS     load_clk           1134      186.5      4.5
   func   TT     core_clk          29012      355.9     25.1
   func   FF     core_clk          29012      316.4     26.5
   shift  SS     scan_clk          30318      465.4     57.4
   shift  TT     scan_clk          30318      373.6     43.8
   shift  FF     scan_clk          30318      324.1     35.4

   SRAM clock pins against the registers' mean: -43.3 to -19.4 ps at SS, -26.4 to -5.6 ps at FF

The flat script fails on ``core_clk`` insertion at SS (437 ps) and ``scan_clk`` insertion in shift mode
at SS (465 ps), both against 380 ps. ``cfg_clk`` insertion and ``scan_clk`` skew, open in release 1.1,
are met. ``make handoff`` built every view on this build, and ``make pin-table clock-table port-table
scan-table`` and ``make pictures`` wrote the integration tables and the pictures from it.

What stays open
---------------

Each miss stands in ``signoff/pending`` with its figure: the router's markers at the notch pins (the
sign-off DRC deck stands in), and ``core_clk`` and ``scan_clk`` insertion at SS, after four attempts on
the top's tree. Margins are thin in places: shift hold at FF is +8.1 ps at sign-off and +3.5 ps flat,
``scan_clk`` skew at SS is 57.4 ps against 60, and the top's hold-fix share is 6.41% against 7%.
