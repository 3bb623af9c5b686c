Top clock structure
===================

The top's tree was the stock builder from the ``core_clk`` port, with a root buffer ahead of the clock
mux, and ``load_clk`` was padded at its root with 15 buffers to meet ``core_clk`` in shift mode. Flat at
SS (``make flat-timing`` on the routed layouts of bb059a2) that gave:

.. code-block:: text

   func   SS     core_clk          29042      571.2    120.7
   func   SS     cfg_clk             171      554.5     10.6
   func   SS     load_clk           1134      565.1      6.9
   shift  SS     scan_clk          30348      540.8    393.3

Causes
------

The clock path to channel 0's pin showed where the time went (routed, SS):

.. code-block:: text

   clkbuf_0__02414_/Y        BUFx24   120.0 at   0.1 122.3
   _05368_/Y                 OA222x2   94.1 at   0.1 122.0
   clkbuf_leaf_0__02414_/Y   BUFx24   150.4 at  60.0 127.4
   clkbuf_2_0_0__02414_/Y    BUFx24   176.2 at  77.1 121.5
   clkbuf_3_0_0__02414_/Y    BUFx24   216.4 at 145.9 119.1
   clkbuf_4_0_0__02414_/Y    BUFx24   264.5 at  59.5 124.2
   ...
   g_channel[0] core_clk pin          343.4

* The mux was an OA222 from synthesis (a consensus form), behind a root buffer that the weak port
  driver had to charge, so the mux output was at 94 ps.
* The builder clustered the channel pins with the top's own registers and wandered east and back
  west along the row, seven levels to a pin.
* ``load_clk``'s root padding put its functional insertion at the core's.

Fix
---

* ``clock_mux`` maps to named SLVT cells (AO22x2 and an inverter), a wrapper change with the flat
  report as its reason. The mux now sits beside the pin, output at 27 ps.
* ``9_cts`` builds a trunk by script: a BUFx24 beside the mux and one about every 135 um towards the
  row's middle. At SS a buffer costs more than the wire between (a five-stage trunk at 60 um took
  33 ps a stage, 215 ps to the middle; two long stages take about 110 ps). The trunk nets, down to
  the branches over the channels, carry a rule five tracks wide.
* The builder then makes the tree below the trunk's last net and the cfg tree, with no copies of the
  clock muxes. ``load_clk`` is built first from its source by the builder alone, with the core and
  cfg roots taken off, so its gated FIFO branches stay balanced and its root is not padded.
* The divider is clocked from the first trunk stage, and ``cfg_clk_out`` is taken from the cfg leaf
  whose registers' mean is nearest that of all cfg registers.
* ``9_scan_leg`` joins the cfg and load muxes' scan inputs to a node of the core tree (the trunk or the
  top's own branches, never a branch to the channels), chosen by measuring each candidate, with SLVT
  stages beside the mux while each brings the leg's registers nearer the aim. The aim sits 18 ps (cfg)
  and 40 ps (load) before the core registers' mean, because the estimate before routing read the legs
  that much early against the routed and extracted layout.
* The flat report counts registers alone in each domain's skew, and lists the SRAMs' early clock apart.

Attempts on ``core_clk`` insertion
----------------------------------

All figures are flat at SS from ``make flat-timing``; the channel's own part comes from the channel
in the same build.

=========================================================  ===============  ============  =========
Attempt                                                    To the pins      Insertion     Skew
=========================================================  ===============  ============  =========
stock builder (bb059a2)                                    343 to 362       571           121 (all sinks)
trunk of five 60 um stages, branch buffers, builder below  324 to 326       not routed    n/a
trunk of two long stages, builder root at the trunk's end  217 to 228       420 to 430    102 (all sinks)
the same with the 67% channel and wide trunk wires         205 to 222       399           37
divider on the second trunk stage                          not read         387           27
integrated with the new outline, port band and stitch      235 to 241       416           23
the same with a tree skew bound of 20 ps (released)        not read         436           30
=========================================================  ===============  ============  =========

The last row is the layout of the release, whose tree skew bound was tightened from 30 to 20 ps
because the clean build at 30 ps missed functional setup by 27 ps on the measurement fanout to the
far channel. TT and FF meet 380 ps (354 and 312 ps). What limits SS is
the builder's own tree below the trunk: its root lands where the top's own registers pull it (at
x = 167 to 226 um, not the row's middle at 237 to 265 um), which leaves the east channels 15 to 17 ps
later than the west ones, and it spends three to seven stages on the top's registers. The plan's
fallback, a row folded into two rows of three, was not tried.

``cfg_clk``
-----------

With the divider on the first trunk stage the builder delays the cfg tree to meet the core registers,
and lands it 450 to 500 ps from the ``core_clk`` port at SS depending on the placement (452 ps on the
layout of the wide-trunk row, 496 ps on the integrated one). On the second trunk stage the divider
became a sink of the builder's net and was balanced with the registers, and ``cfg_clk`` came out at
754 ps. A divider clocked at the channel pins' level, with the cfg tree built by a third call of the
builder, gave 604 ps and a slower core tree. TT and FF meet 450 ps.

Scan legs and the divider
-------------------------

In shift mode the legs were meant to land the cfg and load registers on the core registers at SS. Read
with sign-off's parasitics, release 1.0's legs landed them 32 and 59 ps early, and the legs of release
1.1, aimed later, land them 19 and 51 ps late (``runs/shift_hold.rst``). The aim is met on the estimate
before routing, whose error depends on the tap and the number of stages, so the legs are not balanced
after routing; the shift-mode hold stage repairs what that leaves.
The divider's register stays on the first trunk stage in shift mode too, about 300 ps before its
neighbours, so ``scan_clk`` skew over all registers is 326 ps at SS with it (the scan hop after it
carries hold cells). Without it the spread is that of the functional domains, about 30 ps.

A builder call that lists nets makes copies of the clock muxes unless told not to: on one layout it
made eleven copies of the load mux, so the load leg reached none of the load registers. The tree stage
now passes ``-no_gate_clones``.

The picture ``doc/images/tegmine_awg_clock_tree.png`` (``make pictures``) shows the routed clock nets of
the top over its outline and the six channels.

Unchecked
---------

Each figure rests on the typical-only SRAM view. The trunk's wide rule is seen only by extraction, not
by the estimates the builder and the legs balance with.

Release 1.2: cfg_clk, the divider's scan leg and a fourth core_clk attempt
==========================================================================

The flat clock report of release 1.1 (``make flat-timing``) gave, at SS:

.. code-block:: text

   func   SS     core_clk          29012      437.1     31.9
   func   SS     cfg_clk             171      468.8     22.9
   shift  SS     scan_clk          30318      483.2    390.8

Three causes were read from the layouts and from flat sessions that list every register's arrival
by unit (a diagnostic copy of the flat timing script's first part, not committed).

cfg_clk
-------

The cfg tree had six levels for 188 sinks, latency 178 to 204 ps below the cfg mux at the tree stage.
Nine of its sinks were the lockup latches between the cfg and core parts of the chains, which stood at
the first core flop of each chain, 180 to 415 um east of the cfg registers in the west column, and the
builder balanced every cfg register to them. The divider's output net also had a tree of three levels
ahead of the cfg mux, because it carries the divider's own next state as well.

Fix: each lockup latch stands beside the last flop of the part before it, on whose clock it runs, and
the divider's output net is left out of the builder. The cfg tree then has four levels, and flat
cfg_clk insertion at SS falls to 368 ps (337 ps once the legs below were in, 450 ps budget). The long
hop of each chain now runs from the latch to the next part's first scan pin. The functional constraints
bound hops out of lockup latches by one core_clk period, and the flow's own relaxation of scan data
pins for setup now leaves these hops out, so that repair sees the bound. The first layout without that
missed it by 156 ps in flat timing (a chain of 17 BUFx2 slew buffers on a 415 um hop).

The divider's register in shift mode
------------------------------------

The divider's register was clocked from the first trunk stage in both modes, 64 ps from the port at SS,
while every other register lands at 370 to 480 ps. It set the ``scan_clk`` skew of 391 ps alone. An
RTL wrapper change (commit b923605, the flat report as its reason) puts a ``clock_mux`` in front of the
register. Its functional input takes the first trunk stage, and the scan-leg stage joins its scan
input to the core tree node that lands the register on the core registers' mean, like the cfg and load
legs.

The legs could tap only the trunk and the top's own branches. On the new tree both the cfg and the
load leg then took the second trunk stage with chains of six and eight BUFx2 stages, which drift across
corners (flat shift hold at FF -9.9 ps at 100 endpoints, then -1.8 ps). Every node of the core tree is
now a candidate: a tap on a branch to the channels adds one buffer's input to that net, about a
picosecond. The legs took a builder node at 233 ps with one and four stages. Their aims moved by what
flat timing measured on the routed layout (cfg +15 ps, load -29 ps).

==========================================  ==========  ==========  =========  =========  ===============
Flat at SS, routed (make flat-timing)       core_clk    cfg_clk     scan_clk   scan_clk   shift hold, FF
                                            insertion   insertion   insertion  skew       (ps)
==========================================  ==========  ==========  =========  =========  ===============
release 1.1                                 437.1       468.8       483.2      390.8      +4.0
lockups beside the cfg part, no divider     437.1       367.8       453.3      362.8      +10.0
tree
divider's mux and leg                       438.3       337.5       462.1      50.5       -9.9
legs on any node, aims moved                433.4       336.6       461.7      53.9       -1.8
inputs padded in the hold stage             433.5       336.7       461.8      54.0       +5.0
==========================================  ==========  ==========  =========  =========  ===============

``scan_clk`` skew in the last row is 54.0, 40.6 and 32.8 ps at SS, TT and FF, and functional setup
+9.8 ps flat; sign-off's slack check of that layout gave setup +32.5 ps and hold +9.1 ps. The row
before it missed flat shift hold at FF on 33 AXI4-Stream inputs, whose reference register in flat
timing, taken from both levels, read 18 ps before the top's own. The shift hold stage now times the
inputs against a reference 21 ps earlier than the constraints give, 5 ps beyond its 16 ps margin
(414 cells from the stage, 335 before).

Attempt four on core_clk insertion: a scripted tree to the channel pins
-----------------------------------------------------------------------

The plan's revision asks for a tree of equal wire lengths from the trunk to the six channel pins, with
the builder only for the top's own registers. It was built: a root buffer in the middle of the row on
the trunk's last net, one branch buffer over each half of the row driving its three pins, and the
builder for the top's 968 core registers from a buffer beside the root. The tree stage's estimate read
the pins at 182 to 189 ps, 60 ps earlier than the builder's tree. Routed and extracted, they read
236 to 256 ps late at SS (flat), against 246 to 256 ps from the builder in release 1.1, and core_clk insertion was 433
ps with 92 ps of skew, because the top's registers, tapped from the trunk on the estimate, landed 90 ps
before the channels' latest registers. The estimate misreads these long nets by about 50 ps at each of
the root and branch stages (49 and 58 ps extracted, against about 23 ps estimated), so the tree's
balance could not be judged at the tree stage. The attempt was dropped and the builder's tree below
the trunk kept.

What limits core_clk insertion at SS is the wire from the west pin to the farthest channel pins, about
450 um, at about 0.5 ps a micron with its buffers (235 to 255 ps), and the channel's own 170 to 180 ps
inside. The plan's own estimate for the top's part was 200 to 215 ps. Meeting 380 ps would need the
folded row or a channel tree some 50 ps faster; neither was built.

=========================================================  ===============  ============  =========
Attempt                                                    To the pins      Insertion     Skew
=========================================================  ===============  ============  =========
scripted equal-length tree, builder for the top's own      236 to 256       433           92
builder below the trunk, release 1.2                       249 to 265       437           27
=========================================================  ===============  ============  =========

Pins are the late arrival at each channel's first clock buffer, flat at SS.

Attempt five: the folded row
----------------------------

The plan's fallback was built: the six channels in two rows of three about the
spine band, the north row mirrored so that its clock and control pins face the band, the west column
beside the south row and the notch beside the north row. The trunk then runs from the west pin to the
middle of a 234 um row. The north row's DAC buses cross both rows to the south edge, so every DAC pin has
a locked repeater beside it, the north nets a second one in the spine band, and the DAC port buffers are
BUFx6f SLVT in two locked rows under their pins. The north row stands where its mirrored side pins lie
on the top's tracks, which the floorplan script checks for every channel pin.

The outline is 252.3 x 248.4 um (a bounding box of 62,668 um2, against 68,080 um2 for release 1.2), the
L's utilization at placement 61.3%, and the floorplan check passes. The router leaves the same 66
markers at the notch pins.

==========================================  ==============  ==============  ==============
Flat at SS (make flat-timing)               release 1.2     fold 408ec24    fold b96a0a1
==========================================  ==============  ==============  ==============
core_clk insertion / skew (ps)              437.1 / 26.8    339.1 / 33.5    325.9 / 29.0
cfg_clk insertion (ps)                      336.7           612.1           369.0
load_clk insertion (ps)                     186.5           171.9           171.8
scan_clk insertion / skew, shift (ps)       465.4 / 57.4    378.2 / 70.8    346.5 / 52.8
functional setup (ps)                       +9.8            +9.8            +9.8
hold at FF, functional / shift (ps)         +10.0 / +3.5    +10.0 / +10.0   +10.0 / +6.2
worst DAC output, flat (ps)                 not listed      +13.5           +24.0
verdict                                     FAIL            FAIL            PASS
==========================================  ==============  ==============  ==============

At b96a0a1 every flat target is met at SS, TT and FF (``core_clk`` 326, 261 and 228 ps, ``scan_clk``
skew 52.8, 37.8 and 28.9 ps). At 408ec24 the divider's mux sat on the one trunk net, which the builder
balances with the registers, so ``cfg_clk`` landed at 612 ps; b96a0a1 takes it ahead of the trunk's last
stage. The routed channel pins read 137 to 155 ps from the ``core_clk`` port in the flow's final report,
against about 250 ps in the single row.

The top's own timing, which the flow and sign-off's slack check use, counts the DAC output budget from
the top's register nearest its mean clock arrival (257 to 289 ps at SS, the top's registers landing
about 25 ps before the channels' own), and the north row's DAC paths run about 450 um with a lateral in
the spine band. The flow's final report at SS reads -3.2 ps at 408ec24 and -15.1 ps at b96a0a1 there,
on channels 3 and 5, while flat timing, which counts from the mean of all registers, reads +13.5 and
+24.0 ps, and sign-off's slack check on b96a0a1 (``signoff run --only slack``) passes with +11.6 ps
of setup and +4.8 ps of hold. The flow's report is the more pessimistic of the two by 15 to 27 ps on
these paths; where the difference comes from (extraction or the reference register) was not traced.
