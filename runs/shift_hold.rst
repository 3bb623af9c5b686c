Shift-mode hold on the routed top
=================================

The routed top missed hold in shift mode at every corner, at the AXI4-Lite inputs into the register
file and at the load_clk-to-core synchronizers, and missed output hold at ``cfg_clk_out`` at FF. The
cause is the scan_clk balance across the domains, and what the balance leaves is now repaired on the
routed layout by a stage of its own, ``11_shift_hold``, between detailed routing and ``12_final``. Flat
timing also showed a gated clock hold of -5125.6 ps in shift mode, which was a false check. Slacks rest
on the typical-only SRAM view, so they are estimates.

False gating check at the cfg clock mux
---------------------------------------

``make flat-timing`` reported, in shift mode::

   shift  SS     hold   gated clock       -5125.6      -5125.6        1
   shift  TT     hold   gated clock       -5080.2      -5080.2        1
   shift  FF     hold   gated clock       -5057.9      -5057.9        1
   level hold tegmine_awg -5125.585937 _05366_/C2

The endpoint is the cfg clock mux. It is mapped as OA222 with A1 = !test_mode, B1 = test_mode and the
scan input on A2 and C1, and the divided clock on B2 and C2. In shift mode the divider register is
clocked by scan_clk and is data, so the timer infers a clock gating check where it meets scan_clk in the
consensus term. With test_mode at 1 the output is scan AND (scan OR divided), which is the scan input
alone, so the check is false, and so is every path from the divider through the mux. The shift SDC now
finds the gate by query (the gate that both the divider and scan_clk reach through buffers and
inverters), checks that it has that form, and disables its divided inputs with ``set_disable_timing``.
It stops with an error otherwise. Two edited copies of the routed netlist were read to see it refuse
them::

   A2 moved to the net of A1:   Error: tegmine_awg.shift.sdc, 72 _05366_/B2 is not the divided input of an OA222 cfg clock mux
   OA222 replaced by AO222:     Error: tegmine_awg.shift.sdc, 72 _05366_/B2 is not the divided input of an OA222 cfg clock mux

An earlier version of the walk, which kept only gates whose output carries a clock, found no gate at all
on the first copy and passed silently. It now also stops when it finds none.

The same false path ran from the divider through the cfg tree to ``cfg_clk_out``, where the layout's
own shift timing read -82.1 ps at SS. Sign-off's ``output_hold/shift/FF`` miss of -3.5 ps started at
the divider too.

Flat timing now turns its gating, recovery and removal checks on itself, as sign-off does, rather than
resting on the timer's defaults. No run of one database was found to differ from another. Runs with 1,
4 and 8 threads, with the two netlists read in either order, and with and without a Liberty cache all
showed the gating check, and two whole runs of ``make flat-timing`` gave byte-equal results, both at
commit 7839398 and on the repaired layout of commit d0edb7a. The report that did not show the check
was not found again.

Repair in shift mode
--------------------

The stage reads the detailed route, times the functional SDC at SS, TT and FF and the shift SDC at SS,
TT and FF in one session, pads hold with the existing cells locked, legalizes the new buffers, reroutes
the nets they touch and extracts again. It is refused when functional setup at SS or functional hold at
any corner falls below 0, and two runs were refused:

=================================  ==================  ==================  ==================
``11_shift_hold``                  shift SDC alone     shift SDC alone     both modes
                                   (default padding)   (misses only)
=================================  ==================  ==================  ==================
hold buffers added                 1,164 (96 resized)  184                 186
shift hold SS / TT / FF (ps)       -81.7 / -71.2 /     +14.5 / +7.8 /      +14.5 / +7.8 / +1.8
                                   -65.8               +1.7
functional setup at SS (ps)        -86.4               -10.4               +3.2
result                             refused             refused             kept
=================================  ==================  ==================  ==================

The first run read the shift SDC of commit 7839398, which left the divider's path to ``cfg_clk_out``
in place (its one remaining miss, -81.7 ps at SS, against -82.1 ps on that path before), and used the
repair's default padding of ends that meet hold narrowly. In the second, two hold buffers (``hold9042``
and ``hold9043``) went on the D pin of ``u_fifo.read_data[13]``, which the FIFO entries (shift-mode
hold) and the read pointer (functional setup, 3.2 ps at SS) share::

   u_fifo.read_pointer[3]$_DFFE_PP_/CLK -> ... -> hold9042/Y -> hold9043/Y -> u_fifo.read_data[13]$_DFFE_PP_/D
   -10.36   slack (VIOLATED)

With both modes in the session the repair sees functional setup, pads the entries' branch instead,
and leaves functional setup where it was. The repair pads only the ends that miss its margin (the
router's option for that is set in ``tools/``). Without it, the same run took 1,236 hold buffers for the
same slack (+18.0 / +8.0 / +1.9 ps in shift mode, functional setup +2.5 ps at SS).

Results
-------

Sign-off figures are from ``signoff run signoff/tegmine_awg.toml --only slack`` on the layout of the
commit named, flow figures from the stage's own extraction (``reports/11_shift_hold.modes.txt``), and
flat figures from ``make flat-timing``.

======================================  ======================  ======================
Item                                    before                  after (d0edb7a)
======================================  ======================  ======================
sign-off hold, shift, SS / TT / FF      -14.1 / -19.5 / -38.7   +21.1 / +16.8 / +8.2
sign-off output hold, shift, FF         -3.5 (``cfg_clk_out``)  +16.4 (``cfg_clk_out``)
sign-off setup, functional, SS          +12.0                   +10.7
sign-off hold, functional, FF           passes                  +8.2
flow hold, shift, SS / TT / FF          -13.9 / -18.2 / -31.5   +14.5 / +7.8 / +1.8
flat hold, shift, SS / TT / FF          -40.4 / -32.9 / -36.7   -26.5 / -29.0 / -37.1
flat endpoints below 0, SS / TT / FF    12 / 38 / 114           1 / 1 / 2
gated clock hold, flat, SS              -5125.6                 not inferred
top hold-fix cells                      3,878 (299.2 um2)       4,064 (314.7 um2)
router markers                          72                      72
======================================  ======================  ======================

The sign-off and flat "before" figures are those of the main layout (sign-off of commit 9492326 and
flat timing of commit bb059a2). The flow "before" figures and the hold-fix count are from this
branch's ``11_drt``, which the SDC change rebuilt through ``9_scan_leg`` (the same 12 scan-leg
buffers, measured at 460.4 ps against 446.1 ps of the core registers), so its 10_grt and 11_drt differ
from the main layout's. Of the top's hold-fix cells the stage adds 186 (15.5 um2); the share of the
top's own cell area goes from 17.5% to 18.2%.

What stays open
---------------

Flat timing still misses hold in shift mode at two output ports, ``cfg_clk_out`` (-26.5, -29.0 and
-37.1 ps) and ``s_axil_rdata[28]`` (-0.03 ps at FF). They are timed against scan_clk's mean arrival over
all 30,348 registers, which the channels' later leaves put about 50 ps after the top's own mean at FF.
Sign-off times them against the top's own registers and passes both. Delaying the forwarded clock would
cost the functional AXI4-Lite input hold, so they wait for the scan_clk balance.

A session that reads the shift SDC alone on this layout chooses its reference registers differently.
It reads ``cfg_clk_out`` 55 ps short at SS and the register file inputs clean, where sign-off finds the
opposite. The stage reads both SDCs, which gave sign-off's worst endpoint and figure at SS (-13.9 against
-14.1 ps). The cause was not pinned down.

The stage's margin is 5 ps, and it reached only +1.8 ps at FF on its own extraction (the repair
reported that some ends stay under the margin). Sign-off reads +8.2 ps there. The top's hold-fix share
is over its 7% budget before and after the stage. ``make equiv``, ``make scan-shift`` and ``make xprop``
pass on the repaired netlist, and the GDS was written. Sign-off's sdc, exceptions and constrained
checks pass with the disabled arcs, and the exceptions check notes that paths through them are not
timed. The whole sign-off was not run, so the other checks were not repeated on this layout.

On the integrated layout
------------------------

With the scripted clock tree, the scan legs from the core tree, the new outline and the chains stitched
by clock leaf, the stage's margin was raised until sign-off's shift-mode hold closed, and the
divided-input exception at the cfg clock mux was taken out, since the named AO22 mux has no consensus
term. Each row is one build of the top, read by ``signoff run --only slack``; hold-fix share is the
top's own at FF from ``make hold-report``.

=====================================  ==========  ===================  ===============  ===========
Layout                                 Margin      Cells the stage adds  Shift hold (so)  Top share
=====================================  ==========  ===================  ===============  ===========
clock structure, 30 ps tree skew       12 ps       295                  -2.1 ps at FF    6.70%
same                                   20 ps       622                  +5.0 ps          6.70%
with the new grids, tree skew 30 ps    20 ps       676                  +6.1 ps          5.97%
SI exception rewritten, tree skew 20   20 ps       488                  -12.4 ps at FF   5.47%
same                                   30 ps       2,089                not read         12.47%
same, four buffers at scan_en's root   20 ps       refused              n/a              n/a
=====================================  ==========  ===================  ===============  ===========

The miss on the fourth row is from ``scan_en`` to the SE pins of the flops clocked after scan_clk's
mean, 70 endpoints at FF. A margin of 30 ps closes it per endpoint at a cost that breaks the 7%
budget, and a shared delay at the root of the scan_en tree (four BUFx2 in ``8_place``) moved the
placement so that functional setup failed at detailed routing (-247 ps, on the measurement fanout to
channel 5), so the stage refused it. The released layout is the fourth row, with the miss listed.
The layouts of this flow differ by tens of ps in their worst paths from one small change to the next,
so a margin found on one layout does not carry to the next one.
