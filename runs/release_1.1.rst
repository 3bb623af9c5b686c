Release 1.1
===========

Release 1.1 is the design of commit 9086fea. ``make signoff`` ran in a clean clone of that commit with an
empty HOME: it built both levels from synthesis to GDS, ran the sign-off command on each level and then
the project's own checks. Both levels give SIGNOFF PASS. The commits after 9086fea change documents,
records and the text of pending rows of the project's own checks, which no stage reads, and move the
router's own commands of the routing stage and its in-session extraction into ``tools/hooks`` (commit
d8470ae). Both levels rebuilt after that move give the release's ``final.def`` byte for byte. SRAM timing rests
on the typical-only view of the macros, so every slack is an estimate.

The routed layouts of that build are byte for byte those of the working build on which the changes were
judged (the two ``final.def`` files of each level have equal SHA-256 sums), so the flow repeats from a
clean checkout at 8 threads.

What changed since release 1.0
------------------------------

* The top's shift-mode hold stage and its final SPEF use OpenROAD's extractor on the layout's DEF, which
  gives sign-off's SPEF line for line. The router's in-session extraction had read the wide trunk nets
  with about 60% more capacitance and less resistance, and so left 70 ``scan_en`` endpoints at -12.4 ps
  at FF that its own timing read as met (``runs/shift_hold.rst``).
* The scan legs were aimed again after they were measured on sign-off's parasitics (the cfg and load
  registers had landed 32 and 59 ps before the core registers in shift mode at SS), and the hold stage
  takes a 16 ps margin for the flat reference over both levels.
* The functional scan-pin exception is written ``-to`` the SI pins, which sign-off's exceptions check
  matches (1,303 endpoints); it had reported the ``-through`` form as matching no path.
* Flat timing and hold at TT run in OpenSTA, sign-off's timer, since the router's timer reads the OA222
  arcs about 10% slower (``runs/flat_sta.rst``).
* The bench gained a test-mode phase, and the interface specification states test mode at the ports,
  so the top catches 26 of 30 mutants (``runs/mutants.rst``).

Sign-off summary
----------------

.. code-block:: text

   SIGNOFF PASS awg_channel: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   figures: synth_cells=13699 die_area_um2=8985.4 core_area_um2=8777.2 cell_area_um2=2951
            wire_length_um=1.2568e+05 power_mw=25.97 setup_slack_ns=0.016323 hold_slack_ns=0.009499
   mutants: 28 of 30 caught (93.3%), control 19 of 20

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  drc          3 of 3 items passed, 922 s
   PASS  mutants      2 of 2 items passed, 989 s
   PASS  record       18 of 18 items passed
   figures: synth_cells=5263 die_area_um2=68390 core_area_um2=68134 cell_area_um2=1518.3
            wire_length_um=1.5116e+05 power_mw=163.33 setup_slack_ns=0.008519 hold_slack_ns=0.001752
   mutants: 26 of 30 caught (86.7%), control 18 of 20
   SIGNOFF PASS tegmine_awg: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The lock check had nothing to compare in the clone, which has no copy of the locked limits beside it;
``make ci`` runs it on every landing. The top's slack by mode and corner (ps):

==========  ======  ======  ======  ======  ======  ======
Mode        setup                   hold
----------  ----------------------  ----------------------
\           SS      TT      FF      SS      TT      FF
==========  ======  ======  ======  ======  ======  ======
func        +8.5    +171.4  +249.9  +25.9   +16.7   +9.5
shift       +1,890  +1,929  +1,949  +21.1   +9.3    +1.8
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
flat timing                FAIL     clock figures alone; setup and hold met in both modes
hold report                pass     channel 2.18%, top 5.51%, design 2.44% at FF
hold at TT                 pass     +16.7 ps functional and in shift mode
utilization and SLVT       pass     L 63.7% of contents, SLVT at most 13.8% of cells
static IR                  pass     VDD 2.08%, VSS 2.40% over both levels
=========================  =======  ==============================================================

Flat timing (``make flat-timing``, OpenSTA), worst slack per group and clock figures:

.. code-block:: text

   func   SS     setup  core_clk              8.5          0.0        0
   func   FF     hold   core_clk              4.4          0.0        0
   shift  SS     hold   scan_clk             25.9          0.0        0
   shift  TT     hold   scan_clk             16.7          0.0        0
   shift  FF     hold   scan_clk              4.0          0.0        0

   func   SS     core_clk          29012      437.1     31.9
   func   SS     cfg_clk             171      468.8     22.9
   func   SS     load_clk           1134      181.9      8.5
   func   TT     core_clk          29012      360.2     32.7
   func   FF     core_clk          29012      321.0     33.8
   shift  SS     scan_clk          30318      483.2    390.8

   SRAM clock pins against the registers' mean: -42.3 to -24.8 ps at SS, -26.9 to -9.3 ps at FF

The flat script fails on the insertion of ``core_clk`` (437 ps) and ``cfg_clk`` (469 ps) at SS, on
``scan_clk`` insertion in shift mode at SS and TT (483 and 390 ps) and on ``scan_clk`` skew in shift mode
at every corner (391, 317 and 279 ps).

What stays open
---------------

Each miss stands in ``signoff/pending`` with its figure: the router's markers at the notch pins (the
sign-off DRC deck stands in), the ``core_clk`` and ``cfg_clk`` insertion at SS, and ``scan_clk`` insertion
and skew in shift mode, which the divider's register on the first trunk stage and the load registers'
scan leg, landing 51 ps after the core registers at SS, set. The flat timing script fails on these clock
figures alone. ``make handoff`` was run on this build (``runs/handoff.rst``).
