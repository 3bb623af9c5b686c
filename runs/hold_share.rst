Hold-fix share and scan stitching by clock leaf
===============================================

Both levels were routed with ``make THREADS=4 route`` and measured with ``make hold-report``, which now
sorts every hold-fix cell by the class of the worst hold path through it. Before is commit bb059a2 and
after is commit 2a2d09b, whose layouts 067e059 repeats exactly. SRAM timing rests on the typical-only
view, so the slacks are estimates.

Cause
-----

The chains were stitched by location: bands of equal count, each walked west to east in the channel,
and slices in x walked south to north at the top. Consecutive flops then sat on different clock gates
as often as not. A hop between two branches shares the clock path only down to their split, so the 5%
derates count on the rest of both paths, and the skew between the branches comes on top. At bb059a2 the
report put 2,251 of the top's 3,954 hold-fix cells and 1,409 of the channel's 1,679 on such hops:

============================  ===========  =====================  ===========================
FF, bb059a2                   awg_channel  tegmine_awg (own)      design (6 channels)
============================  ===========  =====================  ===========================
scan hop between leaves       1,409        2,251                  10,705
scan hop within a leaf        0            505                    505
input port                    163          646                    1,624
clock crossing                0            329                    329
other classes                 107          223                    865
all, share of cell area       4.19%        17.69%                 5.37%
============================  ===========  =====================  ===========================

Fix
---

The stitch now orders each level's flops (each domain's at the top) by clock leaf, the latest leaf
first, walks each leaf along a short path, and cuts the list into 16 parts of equal length. A hop inside
a leaf shares its whole clock path, and one between leaves runs from a later clock to an earlier one.

Before the tree, the flops of one gated branch sit on one net, and nothing in the netlist or the
placement tells which branch will be clocked later. The builder balances the branches only coarsely
(6 ps across the top's FIFO entries and up to 17 ps across the channel's gates at FF), in an order that
no rule predicts. Re-ordering after the tree would come after the tree stage's own hold repair, which
would already have padded the old hops. The stitch stage therefore builds a trial tree with the tree
stage's own commands, reads each flop's clock arrival at FF, and takes the tree out again, which costs
about 3 s a level. The tree builder also resizes clock gates and muxes (19 cells at the top, 52 in the
channel), so their cells and places are put back as well. A first version that kept them handed larger
clock gates to the later stages, and its figures (channel 386 hold-fix cells, top 1,605) are not kept.

Against the trial tree, the channel has 4,412 hops inside a leaf, 25 between leaves of one branch, 131
from a later to an earlier branch and 90 the other way, by at most 4.0 ps (the leaves are ordered by
their mean arrival, and flops of a leaf spread by a few ps). The top has 2,118, 40, 40 and 28, by at
most 7.5 ps. The chains stay at 292 to 293 flops in the channel and 1,892 to 1,901 through the top, the
lockup latches stand where a chain changes clock and at each channel exit, and no part of a chain ends on
a synchronizer's first stage. The scan shift simulation and the scan check of the floorplan pass at
both levels.

Results
-------

=================================  ===============  ===============
FF, hold-fix cells                 bb059a2          2a2d09b
=================================  ===============  ===============
awg_channel                        1,679 (4.19%)    731 (2.03%)
tegmine_awg, own cells             3,954 (17.69%)   1,585 (8.01%)
design, six channels               14,028 (5.37%)   5,971 (2.52%)
top, scan hops (both kinds)        2,756            387
channel, scan hops between leaves  1,409            167
top setup at SS, flow              +3.4 ps          +7.5 ps
top hold at FF, flow               +9.1 ps          +6.5 ps
=================================  ===============  ===============

The classes that remain at the top, at FF:

=========================  =====  =======  ==========  ==============================================
Class                      Cells  um2      Share       Cause
=========================  =====  =======  ==========  ==============================================
input port                 758    58.51    3.76%       port budget counted from a reference register
clock crossing             250    20.76    1.33%       cfg-to-core paths repaired in two-corner sessions
scan hop within a leaf     246    18.84    1.21%       router's repair pads ends that already meet hold
scan hop between leaves    141    11.21    0.72%       lost common path, as above
scan input port            98     7.73     0.50%       port budget, as for the input ports
other classes              92     7.56     0.49%
=========================  =====  =======  ==========  ==============================================

Each input port is timed from the clock arrival at the register nearest the mean, which takes the early
derate over its whole tree while the capturing register takes the late one, and the two paths get no
reconvergence credit. At FF, ``s_axis_tdata[5]`` into ``u_loader.fifo_data[5]`` sees its reference at
350.2 ps and its capture at 409.0 ps, of which about 38 ps is derate alone, and seven buffers (86 ps)
stand on the net, which leaves 32.8 ps. The crossings from cfg_clk to core_clk are repaired in sessions
that hold the slow and the fast corner together, where the divided clock carries the slow corner's
latency up to its divider at the fast one too. Every class keeps at least 11.7 ps of hold at FF through its cells, the crossings 22.1 ps.
Of the top's within-leaf scan hops, 214 were padded by the repair on the global routes, which also pads
ends that meet hold narrowly. None of these causes lies in the stitch stage.

A scratch run outside the flow, on the routed top of 2a2d09b, limited the repairs on global and detailed
routes to the ends that miss hold. The top then had 1,094 hold-fix cells (5.69%), flat setup at SS rose
to +12.3 ps, and flat functional hold at FF fell to -8.5 ps at the measurement inputs. It is not part of
the flow.

What failed or went unchecked
-----------------------------

The top stays over budget at 8.01%, and ``signoff/pending`` lists it. The hold report also fails on the
shift-mode clock gating check at ``_05366_/C2`` (about -5,070 ps at every corner, from the divider's
register into the cfg clock mux), which was there before and is not a hold-fix matter.

Flat timing moved with the new layouts. Functional hold at FF is -4.9 ps at 13 endpoints, the worst at
``u_cond_unit.result[12]`` behind the measurement inputs (+1.0 ps before), and shift-mode hold is -69.4 ps at
FF (-36.7 ps before) at the same AXI4-Lite and FIFO endpoints as before. The core_clk tree from the port
to the channel pins grew from 347 to 362 ps to 388 to 408 ps at SS, and the channel's own insertion from
180.6 to 191.7 ps. Two scratch runs split the cause. The old top stitch over the new channel gave 361 to
385 ps and 4,555 hold-fix cells at the top, and the new top stitch over the old channel 382 to 402 ps and
1,644 cells. The tree builder thus answers both new netlists with a longer tree, and the tree's insertion
was already a listed miss.

``signoff run signoff/tegmine_awg.toml --only slack`` on the routed top of 2a2d09b passed functional setup
(+16.4 ps) and hold at SS, TT and FF. Shift-mode hold failed at the AXI4-Lite inputs, the worst at
``u_regfile.read_addr[7]`` (-51.7 ps at SS, -54.5 ps at TT and -48.4 ps at FF, 27, 33 and 96 endpoints),
against -14.1, -19.5 and -38.7 ps from the same command on the layout of bb059a2, and the forwarded
clock's output hold by up to 20.5 ps (3.5 ps before). Both items were listed misses already.

The top's share moves far with changes that leave its own scripts alone. A trial that stitched each
channel chain within a band of height, to keep its hops short, gave the channel 1.94% but the top 13.05%,
with 953 cells on scan hops within a leaf from the repairs on the routes, and flow setup at -14.9 ps. It
was dropped, and 8.01% is one sample of a figure that these repairs decide.

The report's classes time the functional constraints with scan_en free, as the flow's repair does. The
sign-off command's shift mode was not used for them. A run with two bad class files, one without its
last line and one whose classes did not add up to the census, failed on both:

::

   hold report: FAIL (.../awg_channel_tt.txt is incomplete; tegmine_awg at FF: classes sum to 1295 of
   1605 hold-fix cells; tegmine_awg (own cells); design (6 channels))
