Sign-off DRC windows on release 1.6
===================================

ASAP7 has no sign-off DRC deck of its own, so sign-off runs the flow's KLayout deck on windows of the
GDS: the die is cut into windows of at most 10 um a side, and one run judges 36 of them or a fifth,
whichever is more. The channel has 96 windows, of which a run judges 36, and the top 650, of which a run
judges 130. Each run draws its windows from its seed, so several seeds were run on the release 1.6
build (the ECO's GDS of both levels), each into a folder of its own::

   signoff run signoff/awg_channel_eco.toml -j 3 --only drc [--seed N] --out .../drc_awg_channel_seedN
   signoff run signoff/tegmine_awg_eco.toml -j 5 --only drc [--seed N] --out .../drc_tegmine_awg_seedN

``scripts/drc_windows.py`` counts the distinct windows over the runs. A window's clip is the same GDS in
every run but for the dates in its headers, which the script zeroes before it hashes the clip. Every run
judged 36 or 130 distinct clips. Two pairs of windows beyond the top's notch have equal clips (see Placing
the clips), and every other clip fits exactly one window.

Results
-------

Every run passed, with no marker outside the classes that stock blocks break too.

=========  ============  =======  ===========  ========  ===============  ============
Level      Seed          Windows  New windows  Distinct  Stock markers    Time (s)
=========  ============  =======  ===========  ========  ===============  ============
channel    default       36       36           36        17,621           377
channel    1             36       15           51        17,236           552
channel    2             36       8            59        17,302           481
channel    3             36       3            62        17,297           508
channel    4             36       1            63        17,646           518
channel    5             36       1            64        17,657           476
top        default       130      130          130       101,603          877
top        1             130      79           209       98,571           745
top        2             130      65           274       101,911          710
top        3             130      62           336       101,922          724
top        4             130      42           378       104,239          660
=========  ============  =======  ===========  ========  ===============  ============

The channel's draws stop growing at 64 windows, where six independent draws of 36 from 96 would reach
about 90. Six draws of 36 from a fixed set of 64 would reach 63.6 on average, so each run draws from the
same 64 windows and the other 32 are never drawn. The top's draws still add windows at the fifth run
(independent draws would reach about 437, and a fixed set of about 470 windows would give 378).

Placing the clips
-----------------

``scripts/drc_window_place.py`` places the distinct clips of several runs on the level's grid and prints
the windows that were drawn and those on the die that no run drew. It takes the level's GDS and DEF (for
the die area, a rectangle or the top's polygon), the grid's columns and rows, and the runs' output
folders, and hashes the clips as ``scripts/drc_windows.py`` does.

A clip holds every shape that touches its window grown by 0.6 um, whole, so the grown box of its own
window touches every wiring shape of the clip (M2 to M9, V1 to V8), and the GDS has exactly as many vias
on each layer in that box as the clip. The script keeps the windows that pass both tests. Metal counts are
not compared, because the clips and the GDS do not hold the same pin shapes (window (3, 8) of the channel
has 150 M2 pin shapes in the GDS and none in its clip). Every clip also holds the tap cell whose origin
lies nearest to the window's centre, for the latch-up rule. Over an SRAM or beyond the notch that tap lies
outside the window, and where more than one window is left, the script keeps those whose nearest tap is
in the clip. A clip that fits no window, or several of which one overlaps the die, stops the script with
an error, as does a run folder without clips or an input that cannot be read.

==================  ========================================================================================
Target              What it runs
==================  ========================================================================================
make eco-drc-seeds  sign-off's DRC on the ECO's GDS with the default seed and seeds 1 to 5 for the channel
                    (``-j 3``) and the default and 1 to 4 for the top (``-j 5``), each into its own folder
                    under ``build/eco/drc_seeds``, then make eco-drc-place
make eco-drc-place  ``scripts/drc_windows.py`` and ``scripts/drc_window_place.py`` on those folders. It
                    fails when a folder is missing, or when a level's undrawn windows differ from
                    ``DRC_UNDRAWN_WINDOWS`` or ``DRC_UNDRAWN_TOP_WINDOWS``
==================  ========================================================================================

No seed was run again for this. The script ran on the saved outputs of the seed runs above, with the
release 1.6 build's ECO GDS and DEF of each level, in 49 s for the channel and 114 s for the top::

   distinct clips: 64 from 6 runs
   drawn windows: 64, of which 0 beyond the die and placed only to a group
   undrawn windows on the die: 32

   distinct clips: 378 from 5 runs
   drawn windows: 378, of which 2 beyond the die and placed only to a group
   undrawn windows on the die: 265
   drawn beyond the die, one of: 25,22 25,23
   drawn beyond the die, one of: 25,14 25,15

Both undrawn lists equal ``DRC_UNDRAWN_WINDOWS`` and ``DRC_UNDRAWN_TOP_WINDOWS``. make eco-drc-place gave
the same lines with the saved runs and both levels' GDS and DEF placed in its build folder. It stopped as
it should before they were there, and with a list of two windows given for ``DRC_UNDRAWN_WINDOWS``
("the undrawn windows of awg_channel differ from DRC_UNDRAWN_WINDOWS"). Given the channel's default run
and a folder with one clip of the top, the script stopped with::

   .../foreign/drc/window0.gds: fits no window of the 8 x 12 grid
   1 of 37 distinct clips not placed on one window

A folder without clips, a missing DEF and a DEF given as the GDS stopped it too.

Where the channel's windows lie
-------------------------------

The windows form a grid of 8 columns of 9.585 um by 12 rows of 9.765 um over the channel's die of
76.68 by 117.18 um, counted from its south-west corner. A clip holds every shape that touches its window
grown by 0.6 um, uncut, the die's outline and one tap cell. Every one of the 64 distinct clips fits the
grown box of one window only. Four sparse clips over the east SRAMs, (7, 1), (7, 6), (7, 8) and (7, 11),
hold only M4 to M6, V4 and V5 and a tap cell from outside their window.

The 64 windows that were drawn are all 48 windows of columns 2 to 5 (x from 19.2 to 57.5 um), which hold
the standard cells between the SRAM columns, the six windows of columns 0 and 1 south of the west SRAMs
(rows 0 to 2), and ten windows over SRAMs: (1, 3), (1, 7), (1, 9), (1, 10), (6, 2), (6, 8), (7, 1),
(7, 6), (7, 8) and (7, 11). Ten of the 64 hold no standard cell.

The content of the 32 windows that no run drew, counted on the channel's GDS and DEF (standard cells by
their centres, SRAM share of the window's area):

==========  =====================  =======  ==============  ==========  ===================================
Column      Rows                   Windows  Standard cells  SRAM share  Other layout
==========  =====================  =======  ==============  ==========  ===================================
0           3 to 11                9        0               62 to 94%   straps on M4 to M6
1           4, 5, 6, 8, 11         5        0               66 to 80%   straps, wires to the SRAM pins
                                                                        (M2 to M5)
6           1, 3 to 7, 9 to 11     9        0               53 to 80%   straps, wires to the SRAM pins
                                                                        (M2 to M5)
7           2 to 5, 7, 9, 10       7        0               62 to 94%   straps on M4 to M6
6 and 7     0                      2        138             45 and 53%  cells and wires under the
                                                                        descriptor SRAM
==========  =====================  =======  ==============  ==========  ===================================

Thirty of the windows lie over the SRAMs, their halos and the die's edge, and hold no standard cell, but
they are not empty. Those of columns 1 and 6 face the SRAM pins and hold the router's wires to them (for
example 49 M2 and 87 M3 shapes in window (6, 5)). The other two, (6, 0) and (7, 0), lie in the strip of
rows below the descriptor SRAM and hold 138 standard cells, 131 of which appear in no clip of any run.
Among them are the 16 port buffers of ``scan_out`` (``output1433`` to ``output1448``), with decaps,
fillers and tap cells. The shapes of the GDS that overlap the 32 windows number 602 on M1, 553 on M2, 945
on M3, 2,846 on M4 and 2,452 on M5, against 339,760 on M1 and 257,110 on M2 for the 64 that were drawn.

No window of the channel lies wholly over an SRAM (the largest share is 94%), and the set of 64 is not the
windows that hold standard cells either, because ten drawn windows hold none and two that are never drawn
hold 138. The run's report and log give only the count of windows ("the deck ran on 36 of the die's 96
windows"), so the rule that leaves out the other 32 cannot be read from the outputs.

These counts were first made with KLayout's Python module at commit 54ff3c5, by scripts that were not
kept. ``scripts/drc_window_content.py`` now makes them. It takes a level's DEF (components and die area),
the LEF files of its masters, its GDS and the list of undrawn windows, and prints a line for each window
(standard cells by their centres, logic cells, SRAM share, the macros under it, its port buffers and its
shapes on M1 to M9), then the totals. Given the output folders of sign-off's DRC runs, it also counts the
cells whose outline (layer 100) lies in no clip, since a clip keeps every cell that it touches whole.
``make eco-drc-content`` runs it on both levels of the ECO into ``build/eco/drc_content``, with the clips
of whichever seed runs ``make eco-drc-seeds`` has left.

The script was run directly on the release-1.6c build's ECO DEF and GDS of the channel, with the saved
clips of the six seed runs above, in 8 s. Its last lines read::

   standard cells in undrawn windows: 138 of 35328, 16 logic, 16 port buffers
   standard cells of undrawn windows in no clip: 131 of 138 (216 clips from 6 folders)
   drawn windows on the die: 64, 10 without a standard cell
   shapes touching undrawn windows: M1 602 M2 553 M3 945 M4 2847 M5 2452 M6 350 M7 0 M8 0 M9 0
     of which only abut the edge: M1 0 M2 0 M3 0 M4 1 M5 0 M6 0 M7 0 M8 0 M9 0
   shapes touching drawn windows: M1 340204 M2 257588 M3 193629 M4 85683 M5 31690 M6 827 M7 0 M8 0 M9 0
     of which only abut the edge: M1 444 M2 478 M3 345 M4 34 M5 3 M6 0 M7 0 M8 0 M9 0

Every figure of the table and of the text above agrees with its lines, among them the SRAM shares, the
49 M2 and 87 M3 shapes of window (6, 5) and the 16 buffers ``output1433`` to ``output1448`` in (7, 0).
The script counts every shape that touches a window, and so also those that only abut its edge, which
two windows share. Those that overlap the window are the difference, and they give the figures above
(2,847 less 1 on M4, 340,204 less 444 on M1 and 257,588 less 478 on M2). Run over all 96 windows, the
outline match misses 13 cells inside drawn windows, all of them ICGx8DC cells, which the first count
placed by position. No cell of that kind lies in an undrawn window.

Given the channel's DEF as its GDS, the script stopped with "final.def: not a GDS stream", and it stopped
as well on a window given as ``8,3`` ("window 8,3 lies outside the 8 x 12 grid"), on a DEF without its
components ("no placed components") and on the top's DEF without the channel's abstract ("no LEF given
defines awg_channel"). ``make eco-drc-content`` was later run in the checkout of run release-1.6c, after
``make eco-drc-seeds`` there, and printed the same totals at both levels (41 s).

The undrawn windows with the kit's deck
---------------------------------------

``make eco-drc-undrawn`` runs the kit's deck (the flow's KLayout deck, which sign-off runs too) on the 32
windows of the ECO'd channel that no run drew, each clipped from the channel's GDS with 0.6 um on every
side and flattened, and counts the markers whose centre lies inside the window (``scripts/drc_undrawn.py``,
4 decks side by side, one minute in all). Its last lines read::

   window 7,9: V4.M5.AUX.2 100, V5.M6.AUX.2 8
   window 7,10: V4.M5.AUX.2 104, V5.M6.AUX.2 16
   all: M4.S.5 2, V2.M3.AUX.2 35, V4.M5.AUX.2 3162, V5.M6.AUX.2 452

Every window has markers of V4.M5.AUX.2 and V5.M6.AUX.2, (6, 0) and (7, 0) with the ``scan_out`` buffers
also have V2.M3.AUX.2, and (6, 6) has the only two of M4.S.5. All four rules are among the nine whose
markers sign-off counts in every stock block and does not judge (1,296 of the 17,621 markers in the 36
windows of the ECO'd channel's sign-off with the default seed are M4.S.5), and no window has a marker of
another rule.

The script's earlier version counted only the markers that the deck reports in the clip's own cell, and
gave "all: M4.S.5 2". The deck reports a marker that lies in a child cell (a via array, for example) in
that cell's own coordinates, and once for all its placements, so the 3,649 markers of the three via rules
were missed. Each clip is now flattened before the deck runs, and the M4.S.5 count is unchanged. A
whole-die run of the deck on the channel was stopped after 16 minutes in its front-end rules (7.5 GB).
The first make run wrote no report, since the deck took the report's relative path from the clip's
folder, and the script failed on it as it should.

Where the top's windows lie
---------------------------

The top's windows form a grid of 26 columns of 9.703 um by 25 rows of 9.936 um over the bounding box of
the L-shaped die (252.288 by 248.4 um), counted from its south-west corner. The notch takes the die's
north-east corner east of x = 237.168 um and north of y = 129.06 um. The twelve windows of column 25 from
row 13 up lie wholly beyond it, and its inner edges cross column 24 from row 12 up and window (25, 12).
A top clip is flat, in the die's coordinates, and holds every shape that touches the window grown by
0.6 um, with each cell that it touches whole.

``scripts/drc_window_place.py`` placed the 378 distinct clips as follows:

=================================================  =====  ===========================================
Clips                                              Count  Window
=================================================  =====  ===========================================
wiring touches the grown box of one window only    373    that window
wiring touches (25, 12) and (25, 13)               1      (25, 13) by its via counts, since it holds
                                                          only 17 cells of the row below the notch
no wiring, only the die outline and one tap cell   4      by the tap: (25, 17), (25, 18), (25, 14) or
from elsewhere                                            (25, 15), and (25, 22) or (25, 23)
=================================================  =====  ===========================================

Windows (25, 14) and (25, 15) have the same nearest tap and so equal clips, as have (25, 22) and
(25, 23), and a clip of either pair stands for one of its windows or both. The 376 placed windows and the
two pairs leave 265 windows that overlap the die and that no run drew, and 7 beyond the notch (5 if both
windows of each pair were drawn), which hold no layout.

``scripts/drc_window_content.py`` counts the content of the 265 on the top's DEF and GDS, with the
channel's abstract for the size of its copies (top standard cells by their centres, logic meaning cells
other than decaps, fillers and tap cells). It finds the SRAMs inside the channel copies in the GDS and
takes their size from the kit's LEF, since they have no layout there. Run directly on the release-1.6c
build's ECO DEF and GDS of the top, with the saved clips of the five seed runs, it took 22 s and
printed, among its lines::

   window 24,12: cells 296 logic 13 sram 0.0% block 0.0% in no clip 214
     port buffers: output1684 (scan_out[15])
   undrawn windows: 265 on the die, 0 beyond it, 147 over an SRAM
   standard cells in undrawn windows: 2043 of 25895, 88 logic, 1 port buffers
   standard cells of undrawn windows in no clip: 1616 of 2043 (650 clips from 5 folders)
   drawn windows on the die: 373, 286 without a standard cell

The windows of each place below, summed from its lines, give the table's counts of windows, top cells and
logic cells, and 129 of the 236 windows over a channel copy overlap an SRAM. The other 18 of the 147 lie
at the die's edges and the notch, and (23, 0) only by a strip 9 nm wide of channel 2's descriptor SRAM.

=====================  =======  =========  =====  ===================================================
Place                  Windows  Top cells  Logic  What lies there
=====================  =======  =========  =====  ===================================================
over a channel copy    236      0          0      the channel's layout (129 windows over an SRAM),
                                                  the top's grid straps and wires
west edge              8        1,477      31     15 flops of the load FIFO (``u_fifo``) and slew
                                                  buffers in (0, 5), hold and slew buffers in
                                                  (1, 2) and (1, 3), decaps and tap cells
north edge (row 24)    10       174        39     DAC bus repeaters (BUFx12f) above the north
                                                  channels
south edge (row 0)     3        90         5      DAC drivers (BUFx12f), decaps
notch corner (24, 12)  1        296        13     16 of the 33 measurement pins (on the notch's
                                                  south edge), slew buffers, the port buffer of
                                                  ``scan_out[15]`` (``output1684``)
notch west edge        7        6          0      column 24, rows 14, 16, 17, 19, 22 to 24: channel
                                                  5's east SRAMs, grid straps, the die's edge
=====================  =======  =========  =====  ===================================================

The other 17 measurement pins, on the notch's west edge, lie in window (24, 13), which was drawn. The
undrawn windows hold 2,043 of the top's 25,895 standard cells, 88 of them logic. As on the channel, the
drawn set is not the set of windows that hold standard cells: 286 of the 373 drawn windows on the die
hold no top standard cell, and the 23 above hold some. The first count gave 287, because it took
(25, 13), which lies wholly beyond the notch, as a drawn window. The five drawn windows beyond the die
hold no cell either. Of the 2,043 cells, 1,616 lie in no clip of the five runs, and every top cell of a
drawn window lies in a clip.

The top's undrawn windows with the kit's deck
---------------------------------------------

``make eco-drc-undrawn-top`` runs the same script on the 265 windows that overlap the die, on the top's
GDS with the ECO'd channel merged (6 decks side by side, 24 minutes in all). The script takes the DEF's
die polygon, lays the grid over its bounding box, and reports a window that lies wholly outside the die
as not run, and stops when no named window overlaps the die (both seen with (25, 13) and (25, 20)). The
last line of its report::

   all: ACTIVE.LUP.1 128, LIG.S.4-5 12677, M1.S.2 12783, M4.S.3 95, M4.S.4 37, M4.S.5 4799, V0.S.1 156,
   V2.M3.AUX.2 13377, V4.M5.AUX.2 37082, V5.M6.AUX.2 4494, V6.M7.AUX.2 47547, V7.M8.AUX.2 69426

The deck outputs M1.S.2 under a blank name, with the rule only in its description, and the script takes
the name from there.

=====================  =======  ==================  ============  ============  ============
Place                  Windows  The nine rules      ACTIVE.LUP.1  V6.M7.AUX.2   V7.M8.AUX.2
=====================  =======  ==================  ============  ============  ============
over a channel copy    236      79,535              120           42,938        62,286
west edge              8        2,098               0             1,162         2,352
north edge (row 24)    10       3,048               6             2,042         2,604
south edge (row 0)     3        666                 0             600           861
notch corner (24, 12)  1        124                 2             105           294
notch west edge        7        29                  0             700           1,029
all                    265      85,500              128           47,547        69,426
=====================  =======  ==================  ============  ============  ============

No marker of a rule outside these twelve lies inside an undrawn window. The ACTIVE.LUP.1 markers come in
pairs, one pair in each of 64 windows, and each covers the whole clip, whose 10.9 um square holds no tap
of the kind that the rule looks for. A clip cannot judge a reach of 30 um, so these are artefacts of the
clip.

V6.M7.AUX.2 and V7.M8.AUX.2 are not among the nine rules. They are the via width rule of V4.M5.AUX.2 and
V5.M6.AUX.2 on the next two via layers (a via must be exactly as wide as the metal above it, across that
metal's length). Every one of their markers lies on a via array of the top's power grid, the M6 to M7
arrays (``via6_7_544_288_4_7_78_78``, 28 cuts) and the M7 to M8 arrays (``via7_8_544_1600_21_7_78_78``,
147 cuts) of the special nets, and none on a signal via (``VIA67``). Every undrawn window has them (147 to
294 V7.M8.AUX.2 markers each). In the drawn windows sign-off finds the same two rules at a similar rate
(33,264 V7.M8.AUX.2 and 20,064 V6.M7.AUX.2 markers in the 130 windows of seed 1) and counts them, with
V3.M4.AUX.2, M5.S.5 and GATE.S.1, among 14 rules "that stock blocks break too" at the top, where the
channel's runs name nine.

What went unchecked
-------------------

Sign-off's deck ran on 64 of the channel's 96 windows and 378 of the top's 650. ``make eco-drc-undrawn``
and ``make eco-drc-undrawn-top`` cover the other 32 and the 265 of the top's that overlap the die, among
them the ``scan_out`` buffers, the SRAM pin wiring of the channel, the top's DAC repeaters and the
measurement pins on the notch's south edge. They give marker counts on clips that are cut 0.6 um outside
the window, as sign-off's are grown, so a rule that reaches farther than that is not judged at a window's
edge, and the latch-up rule is not judged at all. The seven windows beyond the notch that no run drew
hold no layout and were not run. The SRAM macros have no layout in the merged GDS (their views are
abstracts), so no window checks their insides. The router's own check (no marker in the channel, 66 at
the notch pins of the top) and ``make notch-drc`` cover the whole layout by their own rules.

``make eco-drc-seeds`` was run once in the checkout of run release-1.6c, on that build's ECO GDS (97.8
minutes, the eleven runs one after another). Every run passed, each gave the same count of new windows
and the same count of stock markers as the table of results above (17,621 to 104,239), and ``make
eco-drc-place`` then ended with::

   the undrawn windows of awg_channel equal DRC_UNDRAWN_WINDOWS
   the undrawn windows of tegmine_awg equal DRC_UNDRAWN_TOP_WINDOWS
