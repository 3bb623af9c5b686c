Static IR drop
==============

The static IR check (``make ir``) solves each supply net of both routed levels at TT and 0.7 V. The
channel is fed along its M6 supply pins and the top at the points of the M9 straps under each bump pad,
which the top's grid stage writes to ``power_sources.txt``. The channel may drop 1% and the top 2% of
each rail, and the two levels together 3%.

Failing run
-----------

On the routed layouts of commit 0f8ee7f the check failed on three counts:

::

   rail  level           drop (mV)  drop (%) limit (%)
   VDD   awg_channel          7.91      1.13       1.0
   VSS   tegmine_awg         25.10      3.59       2.0
   VSS   both levels         32.00      4.57       3.0
   ir drop: FAIL (VDD awg_channel 1.13% over 1.0%; VSS tegmine_awg 3.59% over 2.0%; VSS both levels 4.57% over 3.0%)

Top VSS: pads lost at the north edge
------------------------------------

The worst top VSS instances sit at the north end of the west column, above every VSS source:

::

   25.05 mV  clkbuf_leaf_1__02410_             M1  30.996  135.000
   25.01 mV  u_fifo.g_entry\[9\].u_gate.u_icg  M1  31.158  135.000

The grid stage placed the pads on a 50 um grid from the die's south-west corner, VDD at 12.5 um and VSS
at 37.5 um into each cell, and left out every pad that did not fit in the die. The re-derived outline is
144.18 um tall, with the notch above 123.93 um east of 79.92 um. A VSS pad of the north row of cells
(centre 137.5 um, top edge 145.5 um) no longer fits, and under the notch none did before. The VSS net
had 18 pads (108 points) against 30 for VDD (180 points), and its nearest points to the column's north
end were 42 um south of it.

The grid itself was complete. The routed top holds 20 VDD and 18 VSS M9 straps, 44 M7 straps of each
net, 14 and 15 M8 straps and 248 and 238 M8 to M9 via arrays, and the solver reports every shape of both
nets connected. The trim of supply shapes to the die (commit e157ade) touched only the strap ends. The
source points lay on the east edges of their straps, because the grid generator centres a strap on its
offset and the straps sit 0.8 um west of the offsets that the script names. Moving the old points onto
the straps' centre lines gives VDD 9.33 mV and VSS 24.40 mV, so this was not the cause.

A pad that the die's north edge or the notch would cut now moves south until it fits, as long as it
stays in its own cell, so each cell of the grid keeps one VDD and one VSS pad. This adds nine VSS pads
(the column's north one at 136.18 um and eight under the notch at 115.93 um). The points are taken from
the M9 straps of the pad's net in the database, on their centre lines, and the stage stops if a pad
does not lie on exactly two of them. A grid centred on the die's height was tried first. It kept the
column's north VSS pad but none under the notch, and gave 13.60 mV (1.94%) at the clock trunk buffer
at the top of the spine band.

Channel VDD: rails between the M5 straps
----------------------------------------

The worst channel instances are the clock root buffers of the gated trees, which sit together in the
middle of the 75.6 um core at 67% starting utilization:

::

   7.91 mV  clkbuf_0__04996_         M1  35.316  47.790
   7.87 mV  clkbuf_leaf_2__05030_    M1  35.856  47.790
   7.32 mV  clkbuf_0__05003_         M1  36.990  47.790

Along that VDD rail the drop is 4.35 mV under the M5 strap at x = 33.4 um and 3.65 mV under the one at
38.8 um, and it rises to 7.91 mV between them. The 18 nm M1 and M2 rails thus carried about 4 mV over
2.7 um. The M5 straps of the channel now run at a 3.6 um pitch, two thirds of the 5.4 um of the M6
straps, which stay matched to the top's M6 grid. A 2.7 um pitch gave 3.92 and 3.66 mV but a channel
setup slack of +15.5 ps and a top slack of +1.0 ps. The 3.6 um pitch gives +9.1 and +4.4 ps, and takes
fewer M5 tracks. The worst channel path moved from ``u_gain`` to ``u_engine`` with the new placement.

Result
------

Run ``make THREADS=8 route`` and ``make ir`` on commit 4d43a0f (flow's own extraction for the timing,
TT for IR):

======================  ===========  ==========
Figure                  0f8ee7f      4d43a0f
======================  ===========  ==========
VDD channel (mV)        7.91         4.59
VSS channel (mV)        6.90         4.61
VDD top (mV)            10.50        9.67
VSS top (mV)            25.10        12.20
VDD both levels (%)     2.63         2.04
VSS both levels (%)     4.57         2.40
Top VSS pads            18           27
Channel setup WNS (ps)  +21.8        +9.1
Channel hold WNS (ps)   +8.6         +10.0
Top setup WNS (ps)      +5.7         +4.4
Top hold WNS (ps)       +20.1        +20.0
Router DRC markers      0 and 66     0 and 66
======================  ===========  ==========

::

   VDD   both levels         14.26      2.04       3.0
   VSS   both levels         16.81      2.40       3.0
   ir drop: PASS

The pad check was seen to stop the grid stage once, with the pad size set to 12 um in a copy of the
script so that no strap lies wholly under a pad:

::

   Error: neg_pdn.tcl, 137 VDD pad at 12.5 12.5 lies on 0 M9 straps of its net

Not rerun on these layouts: sign-off timing, flat timing, the hold reports and the GDS. The M9 straps
still sit 0.8 um west of their named offsets, inside their pads, and were left there to keep the top's
routing unchanged.

The load_clk roots in the west column (release 1.4)
----------------------------------------------------

Taking the channel's extra DAC hold away (commit 6c743c9) moved the top's own cells, and the own IR check
(``make ir``, on a clean checkout of commit 997e714, run release-1.4-first) failed on the top's share:

::

   VSS   tegmine_awg         14.40      2.06       2.0
   ir drop: FAIL (VSS tegmine_awg 2.06% over 2.0%)

The worst VSS instances are six BUFx24 buffers side by side in two rows at x = 5 to 9.5 um,
y = 89 to 90 um, in the west column: the roots (``clkbuf_0_*``) of the gated branches of the FIFO
entries, which the tree builder gives the root buffer that the settings name for the trunk. The nearest
VSS bump stands 30 um east, at (37.5, 87.5) um; the VDD bumps of that column are at x = 12.5 um, which is
why VDD holds. The release 1.3 layout had the same cluster one row lower at 12.9 mV (1.84%).

=========================================  ==========  ==========  ===========
Run (top from its floorplan)               VSS top     VDD top     flow setup
=========================================  ==========  ==========  ===========
release-1.4-first (BUFx24 roots)           2.06%       1.40%       +14.4 ps
ir-pad-4: tree buffers padded 4 sites      2.06%       not read    +5.5 (final)
ir-pad-8: tree buffers padded 8 sites      2.03%       not read    +1.4 (final)
ir-root-16f: load_clk roots BUFx16f        1.61%       1.32%       +17.9 ps
ir-root-12f: load_clk roots BUFx12f        1.69%       1.32%       +21.5 ps
=========================================  ==========  ==========  ===========

Padding spreads the buffers along their rows only, and costs setup. A BUFx12f root drives one entry's
branch (the builder's leaves below it), and draws less current at the cluster; with it flat timing passes
(load_clk insertion 161.6 ps and skew 8.6 ps at SS, ``scan_clk`` skew 51.3 ps). The BUFx12f root was
taken (``load_root_buffer``, commit 4ac06b5) for its better setup. The padding runs' setup is the flow's
final report on the open extractor's parasitics; the others are the flow checks' reading. Release 1.4
(``runs/release_1.4.rst``) gives the figures of the whole sign-off on that layout.
