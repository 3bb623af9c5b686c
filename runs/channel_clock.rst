Channel outline and clock tree
==============================

The channel is now placed at 67% starting utilization, and its core_clk tree is about 18 ps shorter
at SS. Figures come from ``make THREADS=4 awg_channel-9_cts`` and ``awg_channel-route`` with the
clock report (``make awg_channel-clock-report``, ``CLOCK_STAGE=final`` for the routed layout), then
``make THREADS=4 tegmine_awg-route`` and ``make flat-timing``. The build before is that of commit
bb059a2, the build after that of commit f65213d, each read by the clock report of commit 860e0a6.
The SRAM views are typical only, so every figure that involves an SRAM is an estimate.

Latency is taken at the rising edge, midway between the early and late derated arrivals, and
insertion is the latest late arrival. The spread counts the 4,674 registers alone. The five SRAM clock
pins are reported apart, as offsets from the register mean.

Causes
------

At 63% the channel was 81.5 um wide and its core_clk pin stood at x = 54.5 um, 14 um east of the
register column's middle. The tree was five to seven cells deep. Three things made it slow:

* The pin's own wire to the tree's first branch point was 65 um long.
* The SRAM clock buffers stood at the SRAMs and were fed from the tree's first level, so their 20 to
  40 um wires hung on that net. It carried 47 fF on 9 loads at 63%, and 70.6 fF on 15 loads once the
  pin had moved, where its slew of 51.6 ps cost the next stage 56 ps, for every register.
* Leaves of BUFx4 and BUFx8 took 38 to 43 ps to drive about 20 registers.

The outline step alone made the tree 2 ps slower. The pin step took the latest register from 203.8 to
190.0 ps in a trial session at SS as the builder left it, but only to 206.3 ps after the SRAM buffers
and repair, because of that load (the tree stage of commit d8b844c, slowest register at SS, with
load, slew and delay):

::

   clkbuf_0_core_clk/Y (BUFx16f_ASAP7_75t_SL)        9.57 fF   12.85 ps   31.31 ps
   clkbuf_leaf_0_core_clk/Y (BUFx16f_ASAP7_75t_SL)  70.58 fF   51.56 ps   39.59 ps
   clkbuf_1_1__f_core_clk/Y (BUFx12f_ASAP7_75t_SL)  26.14 fF   28.61 ps   56.06 ps

Fixes
-----

Each step was judged at the clock tree stage and then kept.

1. ``core_utilization`` 0.67 and the floorplan check's target 67%: the core is 75.6 x 116.1 um at
   430 rows (66.8% at placement).
2. core_clk in the middle of the north pin list, at x = 38.3 um, straight above the register column.
3. Each SRAM clock buffer stands beside the tree buffer that its feed net drives on the way to the
   SRAM, so the long wire is on the buffer's own net. The feed stays three levels above the leaf
   nearest the SRAM.
4. The tree is built of BUFx12f and BUFx16f only, in clusters of up to 28 registers.

===================================  =======  =========  =============  ======  =====  ============
Channel, 9_cts, SS                   commit   insertion  register mean  spread  cells  hold buffers
===================================  =======  =========  =============  ======  =====  ============
before, 63%                          bb059a2  206.6      177.1          24.5    5-7    682
67% utilization                      9e80649  208.5      181.6          26.1    5-7    673
core_clk pin in the middle           d8b844c  206.3      174.5          28.4    5-6    1,173
SRAM buffers beside the tree         39aafea  193.8      167.1          22.5    5-6    1,312
BUFx12f and BUFx16f, clusters of 28  f65213d  188.1      161.6          21.2    5-6    778
===================================  =======  =========  =============  ======  =====  ============

Times are in ps. Cells are those from the port to a register. The hold buffers are those of the
repair after the tree. Clusters of 22, 26, 30 and 34 registers gave 190.1, 190.1, 194.3 and 200.2 ps
with 954 to 1,276 hold buffers, so 28 was kept.

Results
-------

====================================  =====================  =========================
Channel, routed                       before (bb059a2)       after (f65213d)
====================================  =====================  =========================
insertion at SS / TT / FF (ps)        205.7 / 160.4 / 137.8  186.0 / 144.6 / 123.6
register mean at SS / TT / FF (ps)    179.5 / 139.1 / 118.0  159.7 / 123.3 / 104.5
register spread at SS / TT / FF (ps)  21.6 / 20.9 / 21.9     20.2 / 16.5 / 15.7
timing view, SS / TT / FF (ps)        180.6 / 142.7 / 124.1  162.8 / 128.2 / 110.9
sign-off setup at SS, hold (ps)       +19.8, +5.4            +14.8, +2.0
sign-off clock latency, skew (ps)     not recorded           159.1, 20.9
router DRC                            0                      0
hold-fix share (make hold-report)     4.2%                   3.31% (98.7 of 2,983 um2)
utilization at placement              63.0%                  66.8%
die                                   81.5 x 117.2 um        76.7 x 117.2 um
====================================  =====================  =========================

The timing view's figure is its first entry (the smallest input slew), which the top's tree report
takes as the channel's part. The sign-off figures are from ``signoff run signoff/awg_channel.toml
--only slack,electrical,clocks,routing -j 2 --out build/signoff-channel`` (4 of 4 checks pass, the
other checks not run) and, before, from the whole run of commit c89dd8c.

Gated branches
--------------

The tree builder puts most clock gates where a leaf buffer would stand, so a gated register has one
gate and one leaf above it, and the same number of cells from the port as an ungated one. The
gated branches still come a few picoseconds late. Routed, at SS:

=======================================  =============  ================================
Branch                                   registers      mean (ps)
=======================================  =============  ================================
ungated                                  858            151.2 (registers 148.5 to 153.6)
u_datapath_gate                          478            162.7
prefetch word and descriptor gates (30)  62 or 64 each  156.5 to 165.9
stream queue slot gates (8)              64 each        163.2 to 168.0
SRAM capture gates (5)                   62 or 64 each  157.4 to 166.7
write queue entry gates (8)              75 each        165.2 to 167.8
=======================================  =============  ================================

A tree built with ``-max_skew 20`` in place of 25 balanced the groups within 4 ps (ungated mean 157.9,
gated 161.8, spread 16.4 ps) but was 6 ps later, and one with 15 was 16 ps later (spread 11.1 ps).
Insertion is the figure that misses, so the limit stays at 25. The whole report, one branch a line,
is ``build/awg_channel/reports/final.clock_{ss,tt,ff}.txt``.

SRAM clock offsets
------------------

Each SRAM is clocked ahead of its registers by a buffer of its own, because its inputs need 50 ps of
hold and have about 450 ps of setup slack, while its 218 ps clock-to-output covers the hold of the
read path. Offsets from the register mean, routed:

==========  =======  =======  =======
SRAM        SS (ps)  TT (ps)  FF (ps)
==========  =======  =======  =======
descriptor  -57.3    -41.8    -33.5
bank 0      -50.3    -34.6    -26.3
bank 1      -58.8    -43.3    -35.0
bank 2      -49.9    -34.2    -25.8
bank 3      -59.3    -43.8    -35.5
==========  =======  =======  =======

Before, the offsets ranged from -35.2 to -78.4 ps at SS and -18.8 to -53.3 ps at FF, since each buffer
stood at a different depth below its feed.

Top and flat figures
--------------------

The top follows the channel's new size: its L has 61,198 um2 of core area at 60.9% at placement (the
floorplan check passes, against 57.3% before), a bounding box of 474.3 x 151.5 um (71,848 um2,
against 76,232 um2 and the locked 69,400 um2), and 68 router markers (72 before). Its tree reaches the
channel pins in 310.6 to 320.8 ps (343 to 353 ps before).

=======================================  =====================  =====================
Flat, make flat-timing                   before (bb059a2)       after (f65213d)
=======================================  =====================  =====================
core_clk insertion at SS / TT / FF (ps)  571.2 / 464.0 / 409.1  535.0 / 434.7 / 382.5
core_clk skew at SS / TT / FF (ps)       120.7 / 105.2 / 97.9   117.0 / 99.3 / 90.1
functional hold at FF, core_clk (ps)     +1.0                   -11.0 (23 endpoints)
shift hold at SS / TT / FF (ps)          -40.4 / -32.9 / -36.7  -76.3 / -58.0 / -48.5
hold-fix share of the top                11.4%                  9.26%
=======================================  =====================  =====================

The flat skew counts the SRAM clock pins, which are early on purpose. A diagnostic session on the same
netlists and parasitics (a copy of the flat timing script that splits the sinks, not committed) gave,
at SS / TT / FF:

* the registers of all six channels: 29.8 / 26.2 / 25.3 ps of spread,
* the top's own 968 core registers (spine stages, condition unit and the rest): mean 474.2 / 383.2 /
  335.3 ps, about 30 ps after the channels' mean of 444.4 / 353.7 / 306.2 ps,
* all registers without the SRAMs: 68.9 / 63.7 / 62.0 ps of skew.

The flat skew is therefore set by the top's own leaves, not by the channels' gated branches.

What failed or stays open
-------------------------

* Flat functional hold at FF fails by 11.0 ps at the condition unit's measurement registers
  (``u_cond_unit.result[*]``). Their clock arrives 75 ps after the register whose arrival is nearest
  the mean, to which the measurement port budget counts, and that mean came earlier with the channels.
  The top's own flow sees +6.5 ps there.
* Flat shift-mode hold got worse, because the scan legs of the top were matched to the old channel
  latency.
* The flat core_clk insertion still misses 380 ps by 155 ps. The top's part is about 100 ps over its
  share.
* Tried and dropped: a stronger clock gate set before the tree (the builder sizes the gates itself, and
  results were the same to the picosecond, or 13 ps slower with every gate at ICGx8DC afterwards);
  the pin's root buffer removed (15 ps slower, since the port's BUFx2 then drives the long wire); leaf
  buffers sized to the register mean after the tree (mean 3 ps later, spread 22.9 to 20.1 ps).
* The clock report fails when it cannot measure. Run on a tree stage whose SRAM clock pins were left
  disconnected, it stopped with ``the tree reaches 4674 registers and 0 SRAMs``.
* Not run on this layout: the rest of the channel's sign-off, the top's sign-off and the GDS. The
  equivalence proof of the channel's routed netlist and the scan shift simulation of both levels pass.
