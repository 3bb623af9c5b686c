Release 1.0
===========

Release 1.0 is commit 0cf1b4f. Its design files (RTL, constraints, flow and settings) are those of commit
a7c578e; the commits between add pending rows, the sign-off record of the new figures and documents.

How the run was made
--------------------

``make signoff`` ran in a clean clone of a7c578e with an empty HOME: it built both levels from synthesis to
GDS and ran the sign-off command on the channel (SIGNOFF PASS). The top's run stopped on its ``record``
check, whose figures had been recorded on the earlier layout, and ``make`` stopped with it. The checkout was
then moved forward, each time by files that no stage reads, to 83e470a (one pending row), fd59da6 (the
placement, routing, slack, power and size figures recorded with ``signoff run --record --only``) and 0cf1b4f
(the exception and endpoint counts recorded the same way). At 0cf1b4f the top's whole sign-off run was
repeated on the same build, and ``make -k own-checks`` ran the project's own checks. Every figure below comes
from that build. SRAM timing rests on the typical-only view of the macros, so every slack is an estimate.

Sign-off summary
----------------

.. code-block:: text

   SIGNOFF PASS awg_channel: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   figures: synth_cells=13699 die_area_um2=8985.4 core_area_um2=8777.2 cell_area_um2=2951
            wire_length_um=1.2568e+05 power_mw=25.97 setup_slack_ns=0.016323 hold_slack_ns=0.009499

.. code-block:: text

   OPEN  slack        35 of 36 items passed
         fail hold/shift/FF: -0.012358 ns (at least 0), scan_en to u_decoder.status_packet_count[6]$_DFFE_PP_/SE;
         70 of 7505 endpoints miss
   OPEN  exceptions   2 of 3 items passed
         fail paths: 1 of 18 exceptions match no path in any mode: set_false_path at
         constraints/tegmine_awg.func.sdc:138
   PASS  drc          3 of 3 items passed, 779 s
   OPEN  mutants      1 of 2 items passed, 857 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
   PASS  goals        2 of 2 items passed
   PASS  record       18 of 18 items passed
   figures: synth_cells=5263 die_area_um2=68390 core_area_um2=68134 cell_area_um2=1525.3
            wire_length_um=1.4868e+05 power_mw=163.35 setup_slack_ns=0.013704 hold_slack_ns=-0.012358
   SIGNOFF OPEN tegmine_awg (not signed off): 26 passed; open: mutants, slack, exceptions;
   not applicable: lock, frozen, antenna, rebuilt, faults

Project's own checks
--------------------

=========================  =======  ==============================================================
Check                      Result   Figure
=========================  =======  ==============================================================
flow checks                pass     both levels, both modes; router DRC 0 and 66 (listed)
scan shift                 pass     16 chains of 1,892 to 1,901 flops through the top
four-state simulation      pass     6 channels, outputs checked at 559 clock edges
equivalence                pass     both routed netlists against the RTL (exit 0)
flat timing                FAIL     clock figures, and shift hold at cfg_clk_out (-13.3 ps at SS)
hold report                FAIL     shares pass; fails on the same cfg_clk_out hold
hold at TT                 FAIL     functional +17.9 ps; shift -12.3 ps at cfg_clk_out
utilization and SLVT       pass     L 63.7% of contents, SLVT at most 13.5% of cells
static IR                  pass     VDD 2.10%, VSS 2.40% over both levels
=========================  =======  ==============================================================

Flat timing (``make flat-timing``), worst slack per group:

.. code-block:: text

   func   SS     setup  core_clk              9.1          0.0        0
   func   FF     hold   core_clk             10.0          0.0        0
   shift  SS     hold   scan_clk            -13.3        -13.3        1
   shift  TT     hold   scan_clk            -12.3        -12.3        1
   shift  FF     hold   scan_clk            -12.9        -12.9        1

   func   SS     core_clk          29012      436.4     29.8
   func   SS     cfg_clk             171      466.8     18.7
   func   SS     load_clk           1134      181.8      7.7
   func   TT     core_clk          29012      354.2     31.5
   func   FF     core_clk          29012      311.7     33.3
   shift  SS     scan_clk          30318      434.7    348.3

   SRAM clock pins against the registers' mean: -40.5 to -27.9 ps at SS, -25.7 to -12.2 ps at FF

Hold report (``make hold-report``), hold-fix cells at FF:

.. code-block:: text

   class                         cells     um2  share    cells     um2  share    cells      um2  share
                                 awg_channel             tegmine_awg (own)       design (6 channels)
   SRAM input                      432   35.25  1.19%        0    0.00  0.00%     2592   211.52  1.10%
   input port                      192   16.91  0.57%      378   32.34  2.12%     1530   133.82  0.70%
   scan hop between leaves          82    5.98  0.20%      109    8.00  0.52%      601    43.87  0.23%
   register to register              0    0.00  0.00%      146   12.38  0.81%      146    12.38  0.06%
   clock crossing                    0    0.00  0.00%      141   11.24  0.74%      141    11.24  0.06%
   scan hop within a leaf            0    0.00  0.00%      146   10.64  0.70%      146    10.64  0.06%
   all, against 7.0%               786   64.24  2.18%     1028   83.38  5.47%     5744   468.82  2.44%

   worst hold in awg_channel  at FF:     10.0 ps
   worst hold in tegmine_awg  at FF:    -12.9 ps at cfg_clk_out

What stays open
---------------

Each miss stands in ``signoff/pending`` with its figure: the top's mutants (25 of 30), shift-mode hold at
FF from ``scan_en`` to the enables of flops clocked after the mean (-12.4 ps), the functional scan-pin
exception that sign-off's timer finds matching no path, the router's markers at the notch pins, the
``core_clk`` and ``cfg_clk`` insertion at SS, ``scan_clk`` skew in shift mode and the flat shift-mode hold at
``cfg_clk_out``. Not run on this build: ``make handoff`` (built from a clean checkout of an earlier commit,
see ``runs/handoff.rst``).
