==============================
Tegmine-AWG integration notes
==============================

Tegmine-AWG is a hard block of the qubit control ASIC, which carries four of
them for 32 qubit drive lines. Each block drives ``CHANNELS`` RF DACs (6 in the
delivered views), takes the measurement bus of the readout discriminator in
its north-east notch, and is controlled by the host over AXI4-Lite and loaded
over AXI4-Stream. These notes give what the chip must supply and respect. The
ports, registers and their behaviour are specified in *Tegmine-AWG
interface*, and the floorplan, clocking and power grid in the Tegmine-AWG
specification.

Both levels give SIGNOFF PASS in release 1.7, with the items listed under
*Open items* still open. Release 1.7 is laid out from its own RTL (commit
0e33a9a), which includes the offset-binary DAC format first made as release
1.6's ECO, so no ECO is applied and its hand-off views come from the release
flow's layouts. Figures come from run release-1.7, the sign-off of a clean
checkout of that commit, read by the make target named with each figure, and
each table names the run and make target that wrote it. SRAM timing rests on
the typical-only view of the macros, so every timing figure is an estimate.

Outline and notch
=================

The block is an L in a bounding box of 252.288 x 248.400 um (62,668 um2,
within the specification's 69,400 um2). The south part runs the full width up
to y = 129.060 um, and the north part is 237.168 um wide and reaches the top of
the box. The notch, 15.120 x 119.340 um from (237.168, 129.060) to
(252.288, 248.400), belongs to the readout discriminator. The L itself covers
60,864 um2. Coordinates are in um from the lower-left corner of the box.

The six channels, 76.680 x 117.180 um each, stand in two rows of three,
2.040 um apart in a row. Channels 0 to 2 form the south row, from x = 16.032 um
and 1.728 um above the south edge. Channels 3 to 5 form the north row, from
x = 2.016 um at y = 129.372 um, mirrored about the x axis (DEF orientation FS),
so that the clock and control pins of both rows face the spine band between
them. Between the south row and the south edge, a port band of three rows holds
the buffers of the DAC outputs and repeaters for the south row's DAC pins, and
a band of one row above the north row holds repeaters for its DAC pins. The
spine band holds the top's pipeline stages for each channel, the ``core_clk``
trunk, the condition unit and, at its east end, the ``scan_out`` buffers. The
west column beside the south row, 15 um wide, holds the register file, the
FIFO and loader, the clock and reset unit and the buffers of the west and notch
pins. No row touches the outline. The lowest row stands one row height
(0.27 um) above the south edge and the highest one row height below the north
edge, and the north band's rows end at x = 237.060 um, 108 nm short of the
notch.

The block has no cell, wire or via in the notch, on any layer, and its
abstract obstructs M1 to M9 over the L only. The outline layer of its GDS
(DIEAREA, 235/0) is the L itself. Its shapes reach the outline, so the
discriminator must keep every layer clear of the block's outline by its own
spacing rules. The 33 measurement pins sit on the notch's two inner edges, 17
on M4 on the west side of the notch and 16 on M5 on its south side, each run
starting about 1 um from the corner at a pitch of 0.192 um. The
discriminator's wires to them must arrive on those layers, and it must leave
the pin spans of the table below open on M4 and M5. Pins are 0.084 um deep and
lie on the outline.

Pins
====

Signal pins lie on the edges of the L, in the order given (west and east edges
from south to north, the others from west to east). Positions are pin centres
along the edge. The DAC buses leave on the south edge in channel order,
channel 0 at the west, with their pins 0.48 um apart. The buses of the south
row follow each other from x = 16 um, and each bus of the north row stands
under the middle of its own channel unless the bus before it pushes it east.

Every output port is driven by a buffer of the top. Each DAC output has a
BUFx6f_ASAP7_75t_SL in the port band straight below its pin, each ``scan_out``
pin a BUFx4 at the east end of the spine band, and the west-edge outputs have
their buffers in the column beside their pins.

.. include:: integration_pins.rst

Clocks
======

=================  =========  ===================================================
Clock              Frequency  Source and relation
=================  =========  ===================================================
``core_clk``       1.45 GHz   chip PLL, the DAC sample clock
``load_clk``       1.0 GHz    host fabric, asynchronous to ``core_clk``
``scan_clk``       100 MHz    tester, shift mode only
``cfg_clk_out``    725 MHz    output, ``core_clk`` divided by two in the block
=================  =========  ===================================================

``core_clk`` and ``load_clk`` must run while their resets are asserted,
because every functional register has a synchronous reset. The DAC receives
``core_clk`` from the same PLL, and the chip's clock path to the DAC must match
the path to the block's ``core_clk`` pin, because the DAC buses are timed
against that pin.

Clock trees
-----------

``core_clk`` passes the clock mux beside its pin on the west edge and then a
scripted trunk buffer (BUFx24 SLVT) beside the mux, which drives the spine band
to the middle of the two channel rows. Below the trunk the tree builder makes
the branches to the six channel clock pins and the leaf trees of the top's own
registers, balanced to the channels' registers. In release 1.5's routed layout
the top took about 160 to 180 ps at SS from the pin to the root buffer behind a
channel's clock pin (flat timing, latest rising arrival), and the rest of the
insertion lay inside the channel. Release 1.7's tree is built by the same
scripts, and its flat insertion is given below.

The divider's clock mux takes the output of the ``core_clk`` mux, ahead of the
trunk buffer, and cfg_clk has a tree of its own below the cfg mux, balanced to
the core registers. ``load_clk`` has its own tree from its pin, with no
padding, and a BUFx12f at the root of each gated branch. In shift mode the cfg, load and divider muxes take ``scan_clk`` from
nodes of the core tree, each through a few SLVT stages, so that their
registers share cells and wire with the core registers. ``scan_clk`` skew over
all registers is 37, 36 and 37 ps at SS, TT and FF.

Insertion at the pins
---------------------

The chip's tree is balanced against the insertion from each clock pin to the
block's registers. The table gives it at SS, TT and FF. The first two figures
are the Liberty's clock tree paths at zero slew, which carry the 5% on-chip
variation derate (late for the maximum, early for the minimum). The flat figures come from timing both levels together with the 5%
derate and zero slew at the pin (``make handoff-compare``), and give the
latest arrival at any register and the skew between the registers of the
domain. cfg_clk is reached through the ``core_clk`` pin. ``scan_clk`` has no
arc in the functional views, and its rows come from flat timing of the shift
SDC, which counts the driving cell at the pin.

.. include:: integration_clocks.rst

With the functional SDC's driving cell at the pin, flat timing
(``make flat-timing``) reads 3 to 15 ps more at SS than the table:

============  ===================  ==========  =====================
Clock         Insertion, SS (ps)   Skew (ps)   Limit, insertion (ps)
============  ===================  ==========  =====================
``core_clk``  333.6                31.4        380
cfg_clk       365.5                 5.4        450
``load_clk``  163.9                 6.0        380
============  ===================  ==========  =====================

The specification's limits are those of the last column, with 60 ps of skew in
each domain and for ``scan_clk`` over all registers in shift mode. Every clock
meets them at SS, TT and FF. A new clock tree changes these figures, and
``make clock-table`` writes the tables again.

The forwarded cfg_clk_out
-------------------------

``cfg_clk_out`` is ``core_clk`` divided by two. Each of its edges follows a
rising edge of ``core_clk`` at the block's pin by the delay given in the second
table above (365.0 to 451.1 ps at SS), so its rising edges fall on every other
edge of ``core_clk``. It is taken from the cfg leaf whose registers' mean
arrival is nearest the mean of all cfg registers, so it reaches its pin at
about the time cfg_clk reaches the register file's registers (the cfg_clk
rows of the first table).

The AXI4-Lite master must be clocked by ``cfg_clk_out``, or by a copy of it
with the same phase at the block's boundary. Its budgets count from the rising
edge of ``cfg_clk_out`` at its pin. ``cfg_clk_out`` stops low while
``core_rst_n`` is asserted. A master on this clock freezes with it and resumes
when it restarts. A transfer in progress is not lost, because the register file
is not reset by ``core_rst_n``. The master should be reset together with
``cfg_rst_n``, which drops the response of any transfer in progress (a
write whose handshake came before it still takes effect).

The block's Liberty gives ``cfg_clk_out`` an arc from the rising edge of
``core_clk``, and relates every AXI4-Lite arc to the rising edge of
``cfg_clk_out``. Liberty cannot declare the divided clock in a form that the
timer reads, so the chip's SDC must create it on the block's pin (*Chip
constraints for the views*).

Resets
======

The three resets are active low and may be asserted asynchronously. Each is
released through a two-flop synchronizer in every domain it reaches, and each
domain can be reset alone, with the effects given in *Resets* of the interface
specification. At power-up all three are asserted with the clocks running and
released after their minimum lengths.

================  =====================================================  ====================
Reset             Minimum length                                         Synchronized into
================  =====================================================  ====================
``core_rst_n``    12 core_clk cycles (8.3 ns, which covers 8 load_clk    core_clk
                  cycles)
``cfg_rst_n``     4 cfg_clk cycles (8 core_clk cycles) with              cfg_clk, core_clk
                  ``core_rst_n`` high
``load_rst_n``    8 load_clk cycles (8 ns, which covers 11 core_clk      load_clk, core_clk
                  cycles)
================  =====================================================  ====================

When ``cfg_rst_n`` is asserted together with ``core_rst_n``, it must stay low
for at least 8 core_clk cycles after ``core_rst_n`` rises, because ``cfg_clk``
and ``cfg_clk_out`` do not run while the core domain is in reset. The resets
are bounded inside the block to one core_clk period from the port to the
first synchronizer stages and have no hold check, so the chip needs no timing
for them beyond that bound. In the block's Liberty each reset has one setup arc,
related to the rising edge of its port's clock (``core_clk``, or ``load_clk``
for ``load_rst_n``), which gives that bound as a setup time, and no hold arc.

Port budgets
============

The budgets below are those of *Port timing* in the interface specification,
as the block's SDCs state them. Minimum input and output delays are 0 ps.
Inputs are driven by BUFx2_ASAP7_75t_R, outputs drive 5 fF, and the DAC
outputs 10 fF. Except for AXI4-Lite, each budget counts from the mean clock
arrival at the block's port registers, which the SDC finds when it is read.

===============  ===================  ===========  ============
Ports            Reference            Input delay  Output delay
===============  ===================  ===========  ============
``meas_*``       ``core_clk``         275 ps
``dac_*``        ``core_clk``                      310 ps
``s_axil_*``     ``cfg_clk_out`` pin  690 ps       690 ps
``s_axis_*``     ``load_clk``         500 ps       500 ps
===============  ===================  ===========  ============

The SDC gives the timer the mean arrival as one reference register, whose
clock the timers take at different points: sign-off's timer at its late
arrival, the layout tool's at its early arrival with credit for the clock path
it shares with the launch. At SS the worst DAC output meets its budget by
+52.0 ps in the first reading, +25.9 ps in the second and +32.3 ps against the
mean arrival itself, on sign-off's parasitics (``make dac-reference``).

The same ports are given below as windows at the block's clock pins, from flat
timing of both levels with the 5% derate and without clock uncertainty, at
zero input slew and the loads above. For an input, the first figure is the
latest arrival after the capturing edge and the second how long after the
launching edge the data must stay. For an output, they are the latest and the
earliest time from the launching edge to the pin. The scan ports are timed in
shift mode only.

.. include:: integration_ports.rst

Every cycle in which ``meas_valid`` is high must carry a result for all 32
bits. Each channel treats every such cycle as a new result for the bit it
selects, and a waiting channel cuts over on the next ``meas_valid`` whatever
qubit was measured. A sequence must therefore enter a wait segment only when
the next ``meas_valid`` will carry the result of its qubit, or the
discriminator must repeat the last result of the qubits it did not measure. A
result at the port reaches the chosen segment's first sample at the DAC port 8
cycles later, against the limit of 10.

A table is loaded with one AXI4-Stream packet per contiguous range of words or
descriptors, and the host must have seen the handshake of the packet's
``tlast`` before it writes a start to CTRL. Bus k of the DAC outputs consists
of ``dac_valid[k]`` and ``dac_data[32k+31:32k]``, with Q in the upper 16 bits
and I in the lower 16 bits, each in offset binary from release 1.6 on, and
``dac_data`` is at mid-scale (0x8000 in each half) whenever ``dac_valid`` is
low. This holds from the fourth ``core_clk`` edge of the first core reset
after power-up, and not in scan shift, where both carry chain data. The chip
must keep the DACs disabled before that edge and during scan.

Power
=====

The block has one supply pair, VDD and VSS, fed from bump pads on a 50 um
grid, with one VDD and one VSS pad of 16 um in each 50 x 50 um cell over the
L. VDD pads are centred at (12.5 + 50i, 12.5 + 50j) um and VSS pads at
(37.5 + 50i, 37.5 + 50j) um, where the pad lies inside the L. The VSS pad of
the column under the notch in the third row of cells would cross the notch's
edge at its place, so it moves south within its own cell to y = 121.06 um,
where its north edge lies on the notch's edge. This gives 25 VDD and 23 VSS
pads. The chip's bump grid must keep these positions, the moved VSS pad
included.

Two M9 straps of each net, 12.5 um apart, run under every pad column, so each
pad lands on both. The straps west of the notch reach the north edge, and the
one under the notch (VSS at x = 242.95 um) stops at y = 128.06 um, 1 um below
the notch. The M9 straps, which are the block's supply pins, are:

.. include:: integration_m9.rst

The block uses M1 to M7 for signals and M1 to M9 for its grid. The static IR
limit of 3% per rail is measured from the pads, with three points on each M9
strap under a pad (at the pad's centre and 6 um either side) as the sources,
and is shared as 2% in the top level and 1% in the channels. The project's IR
script (``make ir`` in run release-1.7) measured:

=====  ==========  ===========  ============  ======
Rail   Channel     Top level    Both levels   Limit
=====  ==========  ===========  ============  ======
VDD    0.66%       1.44%        2.11%         3%
VSS    0.72%       1.83%        2.54%         3%
=====  ==========  ===========  ============  ======

These figures take 1.5 mW for each 256x64 SRAM and 0.8 mW for each 128x64
SRAM, and every signal pin of the logic switching 0.2 times a ``core_clk``
cycle, which gives 29.4 mW a channel and 187 mW for the block at TT and
0.70 V. The drop in the package, bumps and the chip's own grid above the pads
is not part of these figures and must be budgeted by the chip.

Scan and test
=============

``test_mode`` is static. It is 0 in functional use, and 1 selects ``scan_clk``
at every clock root of the block and bypasses the divider. It must be set
before ``scan_clk`` starts, with ``core_clk`` and ``load_clk`` held low. With
``test_mode`` at 1 and ``scan_en`` at 1, the 16 chains shift from ``scan_in[k]``
on the west edge to ``scan_out[k]`` on the east edge at up to 100 MHz. Each
chain runs through the top's segment k and then through segment k of every
channel in order. Every clock gate is open while ``scan_en`` is 1, and shift is
the only timed test mode.

``scan_en`` and ``scan_in`` are timed against ``scan_clk`` with input delays of
0 to 2,000 ps, and ``scan_out`` with output delays of 0 to 2,000 ps, counted
from the mean arrival of ``scan_clk`` at the registers. ``scan_en`` has its own
buffer tree.

Shift mode meets setup and hold at every corner. Sign-off of the top gives
+40.2, +21.6 and +8.0 ps of hold at SS, TT and FF, and flat timing of both
levels +29.6, +16.7 and +8.5 ps (``make flat-timing``, ``make hold-tt``).

The chains contain lockup latches where they pass from the load_clk slice of
the top's segment to its cfg_clk slice and on to core_clk, and at each
channel's exit. A latch adds no shift cycle. The scan flops have only an
inverted output, so the data inverts at every flop and not at the latches.

.. include:: integration_scan.rst

Hand-off views
==============

``make handoff`` builds every view from a clean checkout into
``build/handoff/``, and then compares the top's Liberty arcs at its ports with
flat timing (*Timing views of the top* in the run records). It takes the
routed layouts from the folders ``HANDOFF_TOP`` and ``HANDOFF_CHANNEL``, each
holding ``final.{odb,def,gds,v,spef}`` and, for the channel, its views under
``views/``. They default to the release flow's ``build/tegmine_awg`` and
``build/awg_channel``, from which release 1.7's views are built. An ECO's
views are built by giving its folders, as in ``make handoff
HANDOFF_TOP=build/eco/tegmine_awg HANDOFF_CHANNEL=build/eco/awg_channel``.

===================================  ===============================================  ==========================
View                                 Content                                          Target
===================================  ===============================================  ==========================
``tegmine_awg.odb``, ``.def``        routed database of the top                       ``tegmine_awg-route``
``awg_channel.odb``, ``.def``        routed database of the channel                   ``awg_channel-route``
``tegmine_awg.gds``                  full layout, the channel's, standard-cell and     ``tegmine_awg-gds``
                                     SRAM layouts merged, filler and decap cells
``awg_channel.gds``                  the channel's layout, merged likewise            ``awg_channel-gds``
``tegmine_awg.lef``                  abstract of the L, pins, M9 supply pins,          ``tegmine_awg-handoff-views``
                                     obstructions over the L
``awg_channel.lef``                  abstract of the channel                          ``awg_channel-views``
``tegmine_awg_{ss,tt,ff}.lib``       timing views, functional, derated, corrected     ``tegmine_awg-handoff-views``
``awg_channel_{ss,tt,ff}.lib``       timing views of the channel                      ``awg_channel-views``
``LEVEL.v``                          gate-level netlist, scan chains stitched         ``handoff``
``LEVEL.physical.v``                 the same with tap, filler and decap cells        ``handoff``
``LEVEL.spef``                       parasitics of the routed level                   ``handoff``
``LEVEL.func.sdc``, ``.shift.sdc``   the SDC of each mode, as read at sign-off        ``handoff``
``SHA256SUMS``                       checksums of the views                           ``handoff``
===================================  ===============================================  ==========================

SS is 0.63 V and 100 C. The kit has one set of extraction rules, so each level
has one SPEF for every corner. The SDCs source the sign-off command's helper
for the port budgets (``at_mean_arrival``), which gives each budget a
``-reference_pin`` at the register nearest the mean clock arrival. The layout
has no metal fill, because the flow inserts none.

``make hold-tt`` checks hold at TT flat across both levels in both modes.
``make pin-table``, ``make clock-table``, ``make port-table`` and
``make scan-table`` write the tables of these notes again from the reports.

Timing views of the top
-----------------------

The top's Liberty at each corner comes from the router's model writer, one
corner a session, on the views' SDC (the functional SDC without its
``set_driving_cell`` line), and is then corrected by the block's own timing
at its ports in the sign-off timer (``make tegmine_awg-handoff-views``). That
session reads the top's routed netlist and SPEF, the channel's Liberty of the
same corner and the views' SDC, and times every port at zero input slew and
the SDC's loads. Each arc of the writer is then moved, table and all, so that
it gives that session's figure at zero slew and the port's load. The writer
leaves four faults, which the correction removes:

* Its delay arcs (clock to output and clock tree paths) carry no derate. They
  are scaled by 1.05 for late arcs and 0.95 for early ones before they are
  moved, so their load slopes carry the derate too.
* It relates the AXI4-Lite arcs to the falling edge of ``core_clk``. They are
  related to the rising edge of ``cfg_clk_out``, the edge that the SDC times
  them from, and lose their dependence on ``core_clk``'s slew, which the
  divided clock and the register file's registers share.
* It gives ``cfg_clk_out`` no arc. The corrected view has an early and a late
  arc from the rising edge of ``core_clk``, with a rising and a falling table
  each, timed at the seven loads of the view's output tables.
* It gives the resets ordinary setup and hold arcs, because it leaves out
  exceptions given with ``-to``. Each reset keeps one setup arc at its SDC
  bound and no hold arc.

Within the block, every view is timed as in sign-off, with the 5% derate on
cells, nets and checks, so the chip must not derate the block's arcs again.

Chip constraints for the views
------------------------------

The chip's SDC stands in for what the views cannot carry. ``u_awg`` is the
block's instance and ``core_clk_root`` the chip's pin or port from which the
block's ``core_clk`` is driven::

   create_generated_clock -name awg_cfg_clk -source [get_pins core_clk_root] \
     -divide_by 2 [get_pins u_awg/cfg_clk_out]
   set_timing_derate -cell_delay -early 1.0 [get_cells u_awg]
   set_timing_derate -cell_delay -late 1.0 [get_cells u_awg]
   set_timing_derate -cell_check -early 1.0 [get_cells u_awg]
   set_timing_derate -cell_check -late 1.0 [get_cells u_awg]
   set_false_path -setup -from [get_pins u_awg/scan_out*]

The generated clock is the one that the block's SDC declares on its own pin.
Its latency then runs through the view's ``core_clk`` to ``cfg_clk_out`` arc,
and the timer removes the pessimism of that arc for the AXI4-Lite checks,
whose clock passes the pin. The master must be given upstream of the block's
``core_clk`` pin. With the block's own pin as ``-source``, the sign-off timer
did not finish its first update on a test netlist holding the view, and with
the chip's clock source it timed the AXI4-Lite arcs as expected. The derates
are turned off on the block's instance because its arcs already carry them.
``scan_out``'s setup is false in functional mode, as in the block's SDC. Its
latest arc is the writer's, derated, and has no flat figure to be checked
against.

The views are functional only, so ``scan_en``, ``test_mode`` and ``scan_clk``
have no arcs, and shift mode must be timed with the block's shift SDC.

Accuracy of the views
---------------------

``make handoff-compare`` times both levels flat at SS, TT and FF in the sign-off
timer (the three sessions side by side), on the views' SDC without clock
uncertainty, and compares every arc of the corrected Liberty with it at zero
slew and the views' loads: the setup and hold of every timed input, the
earliest and latest output of every output, and both edges of
``cfg_clk_out``. An arc must be related to the pin and edge that flat timing
counts from, and must lie within 2.5 ps of the flat figure either way. An arc
without a flat figure, or a flat figure without an arc, fails the comparison,
as does a missing or unfinished session. ``make handoff-compare-probe`` damages
a copy of the SS view (the latest arc of ``dac_data[37]`` made three
tolerances short) and passes only if the comparison fails at that arc alone.

The tolerance is 2.5 ps. It is under a third of the 8 ps hold uncertainty
that the specification sets for every clock, so that an error within it is a
small part of the margin that the chip keeps on each crossing of the block's
boundary. It must cover three sources of error:

* The tables hold two decimals, 0.005 ps.
* On a path that stays in the top, the correcting session and flat timing
  time the same cells and wires in the same timer, so they agree to rounding.
* On a path through a channel (``dac_*``, ``scan_out``), the correcting
  session sees the channel by its Liberty, written by the router's timer,
  where flat timing sees its netlist and SPEF. The difference is that of the
  channel's views against its own layout. In run release-1.7 it was at most
  0.4 ps on the DAC buses and 2.2 ps on ``scan_out``, whose path leaves the
  channel through its exit lockup latch.

A change that moves an arc further than this, such as a channel view with a
new fault, fails ``make handoff-compare``.

Open items
==========

This item stands in ``signoff/pending`` with its figure.

* The router reports 66 markers, a short and an end-of-line fault at each of
  the 33 measurement pins, because it models the notch as an obstruction on
  every layer. A pin on the die's outer edge gives none. ``make notch-drc``
  runs the kit's deck on a clip around the 33 pins and stands in for the
  router there. It finds no metal or via marker in run release-1.7. The
  earlier fault of M7 straps below the die is fixed.
