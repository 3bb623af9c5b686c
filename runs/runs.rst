Runs
====

Each row is one run of the flow on this machine. Setup slack is at SS and hold at FF, with 5% derates,
ideal clocks before the tree and propagated after it. They rest on the typical-only SRAM view, so they
are estimates. Area is the standard-cell area in um2.

=====================  ==========  ===========  ========  ==========  ========  =========  ==========
Run                    Stage       WNS (ps)     TNS (ps)  Hold (ps)   Overflow  DRC        Area (um2)
=====================  ==========  ===========  ========  ==========  ========  =========  ==========
channel-first          8_place     +36.2        0         +18         n/a       not run    6,713
channel-final          8_place     +23.2        0         not read    n/a       not run    see record
top-4ch                8_place     +4.0         -2.9      not read    n/a       not run    1,043
top-6ch                8_place     -0.3         -31.2     not read    n/a       not run    see record
top-6ch-driver         8_place     -82.1        -283.1    not read    n/a       not run    see record
top-6ch                9_cts       see record   n/a       n/a         n/a       not run    n/a
top-6ch-cone-fence     8_place     -4.0         -4.0      not read    n/a       not run    see record
channel-route          12_final    +19.8 (so)   0         +5.4 (so)   none      0          2,994
top-first-route        11_drt      -            -         -           none      8,219      -
top-route-on-track     12_final    +2.4         0         +10.3       none      72         1,708
top-scan-leg           12_final    +12.0 (so)   0         see text    none      72         1,722
channel-clock-tree     9_cts       +19.6        0         +3.0        n/a       not run    2,955
channel-clock-route    12_final    +14.8 (so)   0         +2.0 (so)   none      0          2,983
top-channel-clock      12_final    +9.8         0         +6.5        none      68         1,572
top-shift-hold-1       11_shift    -86.4        not read  -65.8 (sh)  none      72         see record
top-shift-hold-2       11_shift    -10.4        not read  +1.7 (sh)   none      72         see record
top-shift-hold         12_final    +10.7 (so)   0         +8.2 (so)   none      72         1,729
channel-stitch-leaf    12_final    +9.8         0         +9.0        none      0          2,930
top-stitch-leaf        12_final    +16.4 (so)   0         +6.5        none      72         1,556
hold-tt                12_final    n/a          n/a       +10.4 (tt)  n/a       n/a        n/a
hold-tt-short-path     12_final    n/a          n/a       -43.8 (tt)  n/a       n/a        n/a
handoff-views          12_final    n/a          n/a       n/a         n/a       n/a        n/a
top-outline-63         10_grt      -94.1 (cts)  n/a       +2.5 (cts)  stopped   not run    n/a
top-outline-30-45      12_final    +10.4        0         +13.8       none      126        see record
top-outline-40-55      12_final    -6.3         see text  +3.4        none      66         see record
top-outline-35-50      10_grt      -556.8       n/a       +18.6 (ss)  n/a       not run    n/a
top-outline-30-55      12_final    +18.9 (so)   0         +7.1        none      66         1,627
top-outline-ports      12_final    +5.6 (so)    0         +12.1       none      66         1,642
top-mutants            mutants     n/a          n/a       n/a         n/a       n/a        n/a
top-mutants-edges      mutants     n/a          n/a       n/a         n/a       n/a        n/a
top-mutants-ready      mutants     n/a          n/a       n/a         n/a       n/a        n/a
top-mutants-base       mutants     n/a          n/a       n/a         n/a       n/a        n/a
top-mutants-status     mutants     n/a          n/a       n/a         n/a       n/a        n/a
top-mutants-recount    mutants     n/a          n/a       n/a         n/a       n/a        n/a
top-mutants-test-mode  mutants     n/a          n/a       n/a         n/a       n/a        n/a
channel-ir-grid        12_final    +9.1         0         +10.0       none      0          2,951
top-ir-pads            12_final    +4.4         0         +20.0       none      66         1,506
top-trunk-5-stages     9_cts       see record   n/a       n/a         n/a       not run    n/a
top-trunk-2-stages     12_final    +12.2        0         +10.2       none      72         see record
top-trunk-wide         12_final    +8.7         0         +2.2        none      68         see record
top-divider-trunk-1    12_final    +8.7         0         +1.2        none      68         see record
top-integrated         12_final    +47.4 (so)   0         +6.1 (so)   none      66         1,525
release-1.0            12_final    +13.7 (so)   0         -12.4 (so)  none      66         1,525
top-open-extraction    12_final    +8.5 (so)    0         +1.8 (so)   none      66         see record
flat-sta               12_final    +9.8         0         +10.0       n/a       n/a        n/a
release-1.1            12_final    +8.5 (so)    0         +1.8 (so)   none      66         1,518
top-channel-tree       12_final    +9.8         0         -33.6 (sh)  none      66         see record
top-lockup-beside      12_final    -0.6         -0.6      +10.0       none      66         see record
top-divider-leg        12_final    +9.8         0         -9.9 (sh)   none      66         see record
top-leg-any-node       12_final    +9.8         0         -1.8 (sh)   none      67         see record
top-leg-inputs         12_final    +32.5 (so)   0         +9.1 (so)   none      67         see record
release-1.2            12_final    +32.4 (so)   0         +8.1 (so)   none      66         1,529
top-fold               12_final    -3.2         n/a       +16.1       none      66         see record
top-fold-divider       12_final    +11.6 (so)   0         +4.8 (so)   none      66         see record
release-1.3            12_final    +11.6 (so)   0         +4.8 (so)   none      66         1,505
release-1.3-check      12_final    +11.6 (so)   0         +4.8 (so)   none      66         1,505
wns-1                  12_final    -20.1        n/a       +16.1       none      not read   n/a
wns-2                  12_final    -20.8        n/a       +16.1       none      not read   n/a
wns-3                  12_final    -15.8        n/a       +16.1       none      66         n/a
wns-4                  12_final    +2.9         n/a       +16.1       none      66         n/a
wns-5                  12_final    +9.8         n/a       +16.1       none      66         n/a
release-1.4-first      12_final    +34.9 (so)   0         +16.1 (so)  none      66         1,506
ir-pad-4               12_final    +5.5         n/a       +16.1       none      not read   n/a
ir-pad-8               12_final    +1.4         n/a       +16.0       none      not read   n/a
ir-root-16f            12_final    +13.6        n/a       +16.1       none      66         n/a
ir-root-12f            12_final    +15.7        n/a       +16.2       none      66         n/a
release-1.4            12_final    +40.6 (so)   0         +16.2 (so)  none      66         1,497
notch-drc              12_final    n/a          n/a       n/a         n/a       0 at pins  n/a
xp-dont-use            12_final    +43.7 (so)   0         +16.1 (so)  none      66         1,523
leg-order              12_final    +23.6        n/a       +16.1       none      66         n/a
xp-leg                 12_final    +46.5 (so)   0         +16.3 (so)  none      66         1,506
release-1.5-first      12_final    +46.5 (so)   0         +16.3 (so)  none      66         1,506
release-1.5            12_final    +46.5 (so)   0         +16.3 (so)  none      66         1,506
hold-trace-leg         12_final    +23.6        0         +16.1       not read  66         n/a
hold-trace-xp          12_final    +34.9        0         +16.1       not read  66         n/a
eco-channel            13_eco      +22.7 (so)   0         +9.0 (so)   n/a       0          2,942
eco-top                13_eco      +46.5 (so)   0         +16.3 (so)  n/a       66         1,506
drc-seeds              final       n/a          n/a       n/a         n/a       0 (deck)   n/a
release-1.6            13_eco      +46.5 (so)   0         +16.3 (so)  none      66         1,506
release-1.6b           13_eco      +46.5 (so)   0         +16.3 (so)  none      66         1,506
release-1.6c           13_eco      +46.5 (so)   0         +16.3 (so)  none      66         1,506
release-1.7a           12_final    +16.5        0         +16.2       not read  66         not read
release-1.7b           12_final    +52.3 (so)   0         +8.0 (so)   5 edges   66         1,491
release-1.7            12_final    +52.3 (so)   0         +8.0 (so)   5 edges   66         1,491
=====================  ==========  ===========  ========  ==========  ========  =========  ==========

Rows marked (so) are the sign-off command's figures; the others are the flow's own extraction. Hold marked
(sh) is shift-mode hold at FF, and the first two ``11_shift_hold`` runs were refused by the stage. Rows
marked (tt) are functional hold at TT, flat across both levels, on the routed layouts of commit 33f8daa
(shift mode is in the record).

The top-trunk and top-divider rows give flat setup at SS and flat hold at FF (``make flat-timing``), and
top-integrated is the layout of commit ff5fd85 read by sign-off; their record is ``runs/clock_tree.rst``.

release-1.0 is the whole sign-off of release 1.0, recorded in ``runs/release_1.0.rst``; its hold is the
shift-mode miss at FF.

top-open-extraction is the layout of commit 47c236b (shift-mode hold stage on OpenROAD's extraction, legs
re-aimed, 16 ps margin), read by ``signoff run --only slack,clocks,electrical,exceptions``; its record is
the last sections of ``runs/shift_hold.rst``.
release-1.1 is the whole sign-off of release 1.1 (design of commit 9086fea, SIGNOFF PASS at both levels),
recorded in ``runs/release_1.1.rst``; its hold is shift mode at FF.

flat-sta is the release layout timed flat in OpenSTA, sign-off's timer (``make flat-timing`` at commit
01c5ee5, setup at SS and hold at FF over both modes, with the router's extraction of the top). Its record
is ``runs/flat_sta.rst``.

The rows from top-channel-tree to top-leg-inputs are the layouts behind release 1.2, each timed flat
(``make flat-timing``: setup at SS, hold in shift mode at FF where marked (sh)); top-leg-inputs was also
read by ``signoff run --only slack``. Their record is the last part of ``runs/clock_tree.rst``.
top-channel-tree is the scripted tree to the channel pins, which was dropped. release-1.2 is the whole
sign-off of release 1.2 (design of commit 0ae4e4a, SIGNOFF PASS at both levels), recorded in
``runs/release_1.2.rst``; its hold is shift mode at FF.

top-fold and top-fold-divider are the folded floorplan at commits 408ec24 and b96a0a1, each timed flat
(``make flat-timing``, which fails on the first and passes on the second); the second row's slacks are
sign-off's (``signoff run --only slack``), the first's the flow's final report. Their record is the last
part of ``runs/clock_tree.rst``. release-1.3 is the whole sign-off of release 1.3 (design of commit
b96a0a1, SIGNOFF PASS at both levels), recorded in ``runs/release_1.3.rst``; its hold is shift mode at FF.

release-1.3-check is ``make signoff`` in a clean checkout of commit 81fc699 (the release 1.3 design with
its documents) in one run: SIGNOFF PASS at both levels with the release's figures, and the project's own
checks and ``make handoff`` pass; ``runs/release_1.3.rst``. The rows wns-1 to wns-4 are the attempts at
the flow's setup reading of the north row's DAC outputs, each the top from its floorplan with one setting
changed; their slacks are the flow's final report on the open extractor's parasitics, and their record,
with the flow checks' readings and flat timing of wns-4, is ``runs/route_wns.rst``.

wns-5 drops the channel's extra hold at its DAC pins (commit 6c743c9) and is recorded in
``runs/route_wns.rst``; release-1.4-first is ``make signoff`` on it from a clean checkout of commit
997e714 (SIGNOFF PASS at both levels; the own IR check failed on the top's VSS share). The ir rows are
the attempts at that share, each the top from its floorplan with one setting changed, recorded in the
last part of ``runs/ir_drop.rst``; ir-root-12f became commit 4ac06b5. release-1.4 is the whole sign-off
of release 1.4 from a clean checkout, recorded in ``runs/release_1.4.rst``; its hold is shift mode at FF.
notch-drc is ``make notch-drc`` on that build: the kit's deck on a clip around the 33 notch pins
(``runs/route_drc.rst``, last part).
xp-dont-use gives the top's placement stage the do-not-use list (``runs/dont_use.rst``); not taken,
because ``scan_clk``'s shift-mode skew and insertion missed in flat timing. leg-order times the scan legs
with the ``scan_clk`` port unloaded on the release 1.4 layout, and xp-leg does both
(``runs/scan_leg.rst``).
release-1.5-first is ``make signoff`` from a clean checkout of commit 1166589 (SIGNOFF PASS at both
levels; its machine was restarted before the later steps were read), and release-1.5 the whole sign-off
of release 1.5 from a clean checkout of commit f6a0ef6, with the own checks, hand-off and tables after
it, recorded in ``runs/release_1.5.rst``. Both give the same top layout as xp-leg.
Their slacks without (so) are the flow's final report on the open extractor's parasitics.
hold-trace-leg and hold-trace-xp are commit eed86b5, and commit 4ac06b5 with the do-not-use line at the
top's placement, built to trace the top's hold-fix classes (``runs/hold_class_trace.rst``); the same
record's hold-14 and hold-15 builds repeat release 1.4 and release 1.5 exactly.
eco-channel and eco-top are the ECO of release 1.6 on release 1.5's routed databases, read by the ECO's
sign-off configurations (channel SIGNOFF PASS; top SIGNOFF OPEN on the frozen check's 'tool:' row), and
recorded in ``runs/eco_offset_binary.rst``; the top's layout is release 1.5's, unchanged. drc-seeds is
sign-off's DRC with other seeds on that build (``runs/drc_windows.rst``). release-1.6 is ``make signoff``
from a clean checkout of commit 1cf7f63: release 1.5 rebuilt and signed off again, then the ECO (channel
SIGNOFF PASS, top OPEN on the 'tool:' rows), with every own check passing on both. release-1.6b repeats it
from a clean checkout of commit 54ff3c5 in the project's workspace, so that the lock check ran (PASS at all
four configurations), in 55.3 minutes with ``make handoff`` after it (9.4 minutes); every figure equals
release-1.6's. release-1.6c is the same from a clean checkout of commit ee81499, whose frozen checks start
from release 1.5's layouts written again as OpenROAD databases: SIGNOFF PASS at all four configurations
(the top's ECO with 0 cells added, removed, moved or resized and 0 nets rerouted), every own check passing,
in 65.3 minutes with ``make handoff`` after it (10.5 minutes).
release-1.7a, release-1.7b and release-1.7 are the layouts of release 1.7, from its RTL at both levels
(``runs/release_1.7.rst``). Their rows give the top; the overflow is that of global routing, five gcell
edges one track over, which detailed routing closed. release-1.7 is ``make signoff`` from a clean
checkout of commit 0e33a9a in the project's workspace (SIGNOFF PASS at both levels, every own check
passing, 51.6 minutes), and its summaries are in ``runs/signoff/`` (release 1.6's ECO summaries stay
there as ``*-eco.txt``).

Records: ``runs/first_placement.rst``, ``runs/first_route.rst``, ``runs/channel_clock.rst``,
``runs/shift_hold.rst``, ``runs/hold_share.rst``, ``runs/hold_tt.rst``, ``runs/handoff.rst``,
``runs/outline_ports.rst``, ``runs/route_drc.rst``, ``runs/mutants.rst``, ``runs/clock_tree.rst``,
``runs/ir_drop.rst``, ``runs/flat_sta.rst``, ``runs/release_1.2.rst``, ``runs/release_1.3.rst``, ``runs/route_wns.rst``,
``runs/release_1.4.rst``, ``runs/dont_use.rst``, ``runs/scan_leg.rst``, ``runs/release_1.5.rst``,
``runs/hold_class_trace.rst``, ``runs/eco_offset_binary.rst``, ``runs/drc_windows.rst``,
``runs/release_1.7.rst``.

The rows channel-ir-grid and top-ir-pads are the layouts of commit 4d43a0f, on which ``make ir`` passes
(both levels 2.04% on VDD and 2.40% on VSS). Their area is the census's standard-cell area.

The mutants rows are sign-off runs of the bench, its coverage and its mutants on the RTL (25 of 30
caught at the top in each, except 24 of 30 in top-mutants-base and 26 of 30 in top-mutants-test-mode),
and stand apart from the flow. The last four judge the draw that the clock mux change moved by one
mutant. top-mutants-recount is release 1.0 (commit 5933a57), and top-mutants-test-mode adds the test
mode phase of the loads run (commit d3ded44, repeated at ef02be8 with the same counts).
