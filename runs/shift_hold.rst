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
Layout                                 Margin      Cells added          Shift hold (so)  Top share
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

On sign-off's parasitics
------------------------

The release's stage left 70 endpoints at -12.4 ps at FF (``scan_en`` to the SE pins of flops clocked
after the mean) although its own timing read them above its 20 ps margin. The gap was the extraction.
Read in one session at FF, one routed top gave these slacks on the same path
(``scan_en`` to ``u_decoder.status_packet_count[6]/SE``)::

   stage's in-session extraction (router)              +11.4 ps
   sign-off's SPEF, read into the same session          -12.2 ps   (sign-off: -12.4 ps)

The two differ most on the wide trunk nets: ``clknet_0_clock_trunk_1`` has 62.2 fF in the router's
extraction and 39.4 fF in sign-off's, and the next stage reads 32.7 ps against 51.5 ps, so the router's
extraction puts the late flops' clock early. OpenROAD's extractor, run on the layout's DEF with the
platform's via resistances, gives a SPEF equal to sign-off's line for line (checked with ``diff`` on the
release layout), in 5 s. The stage now reads that extraction before and after its repair
(``flow/common/extract.tcl``, the command in ``tools/``), and ``12_final`` writes ``final.spef`` the same
way, so that the views, the flat timing and the hold scripts read what sign-off reads.

A second difference is the timer. On the release top, with sign-off's SPEF in both, OpenSTA gives
functional setup at SS of +13.70 ps (sign-off's figure) and the router's timer -3.50 ps on the same path
(``u_cond_unit.result[24]`` to channel 5's ``cond_bit``), because it reads each OA222 of the condition
select about 10% slower (``C2`` to ``Y``: 36.03 against 32.60 ps at equal slew and load). The stage
therefore refuses a repair only when functional setup at SS falls below 0 by more than a picosecond
from where it started, and the layout's setup is judged by sign-off.

The legs, once measured on sign-off's parasitics, showed why so many shift-mode inputs missed: the
top's own registers were spread by domain, and the port budgets count from their mean.

==========================  =====================  =====================
Shift mode, top registers   release (SS / FF)      now (SS / FF)
==========================  =====================  =====================
core_clk (969)              407.5 / 300.9 ps       393.2 / 286.9 ps
load_clk (1,134)            348.7 / 231.3 ps       444.3 / 313.5 ps
cfg_clk (171)               375.1 / 267.2 ps       412.0 / 292.2 ps
leg aims (cfg, load)        -12 / -40 ps           +20 / +19 ps
==========================  =====================  =====================

The aims of -12 and -40 ps had landed the legs 32 and 59 ps before the core registers, so the
reference stood about 37 ps before the core registers at FF. Aimed at +20 and +19 ps, the cfg leg
landed 19 ps after them and the load leg 51 ps after them (its tap moved from the trunk to a node of the
builder's tree, whose estimate before routing differs more). The legs are not balanced to the core
registers after routing, and their landing still depends on where the tap falls; this is listed as a
weakness of the legs' method.

The stage's margin is 16 ps. The port budgets count from the top's own registers in the stage and in
sign-off, but from the registers of both levels in flat timing, where top-level inputs read up to 14 ps
worse at FF (``meas_result[3]`` into ``u_cond_unit.result[3]``: +13.2 ps at the top, -0.4 ps flat).

=====================================  ===================  =================================
Item                                   release (0cf1b4f)    this layout (47c236b)
=====================================  ===================  =================================
cells the stage adds                   488                  554
sign-off setup, functional, SS         +13.7 ps             +8.5 ps
sign-off hold, worst of all modes      -12.4 ps (shift FF)  +1.8 ps
sign-off slack items                   35 of 36             36 of 36
flat hold at FF, functional (OpenSTA)  not run              +4.4 ps
flat hold at FF, shift (OpenSTA)       not run              +4.0 ps
top hold-fix share (hold report, TT)   5.47 %               5.51 %
=====================================  ===================  =================================

Sign-off figures are ``signoff run signoff/tegmine_awg.toml --only slack,clocks,electrical,exceptions``
on the layout of commit 47c236b; the flat figures are single OpenSTA sessions per mode and corner reading
both netlists and the two SPEFs, as the flat timing script does. Everything below 11_drt is the release's
layout except the scan legs. The flat runs read the channel's SPEF from the router's extraction. Not checked
here: the channel (its layout and views are the release's).

The scan-pin exception
----------------------

The functional SDC's setup exception on the top's own scan data pins was written ``-through`` them,
and sign-off's exceptions check reported it as matching no path. Taken out, sign-off timed the
cross-die scan hops and failed setup at SS by 263.6 ps (``g_channel[5].u_spine.wr_data[36]`` to
``u_decoder.bus_data[9]/SI``, 5 endpoints), so the exception does act. Written ``-from core_clk -to`` the
SI pins, it covers the same 1,303 endpoints (the layout through 11_drt came out unchanged), and the
exceptions check passes. A first version that found the core_clk registers with ``all_registers`` built
the timing graph inside ``read_sdc``, and the flow check counted the graph's library warnings against
the SDC; the list is now every top-level SI pin, since each chain runs from load_clk to cfg_clk to
core_clk and no hop from a core_clk register ends in another clock.

Inputs against the flat reference (release 1.2)
-----------------------------------------------

With the divider's scan leg and the legs on any node of the core tree, flat timing missed shift hold
at FF by 1.8 ps at 33 AXI4-Stream inputs into ``u_loader.fifo_data`` (``s_axis_tdata[58]``: input
external delay 257.3 ps, the flat reference register, against a capture at 305.4 ps), while the stage's
own view, whose reference is one of the top's registers, passed them with its 16 ps margin. The stage
now times the inputs in shift mode against a reference 5 ps earlier than the constraints give, 21 ps
below the top's reference in all. A first try that raised the whole margin to 24 ps took 1,424 cells,
because it pads functional hold too; the input offset took 414 (335 before). Flat shift hold at FF
became +5.0 ps.
