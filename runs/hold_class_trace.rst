Hold-fix classes of the top from release 1.4 to 1.5
===================================================

The hold report sorts every hold-fix cell by the class of the worst hold path through it, timed with the
functional constraints and scan_en free. From release 1.4 to release 1.5 the top's own cells moved
between classes at FF: input ports fell from 360 to 246 and clock crossings rose from 73 to 184, with
683 and 638 hold buffers in all. The channel was not rebuilt, and its classes are the same in every
build below. Release 1.6 keeps the top's database of release 1.5, so the 1.5 classes stand for it.

Each of the two flow changes between the releases moved one class. The scan-leg change took the input
ports down, and the do-not-use list at the top's placement took the clock crossings up. The class
script is the same in both commits, and the moved cells were added by different repair stages, so the
classes reflect a change in the repair and not in how cells are sorted.

Builds
------

Each build ran in a checkout of its own commit, with the channel's routed build copied in, which no
stage redid. The top was built with ``make tegmine_awg-gds THREADS=8`` and the classes were written by
``make hold-classes``. Two hybrids separate the changes. hold-leg is commit eed86b5, which is release 1.5
without the do-not-use list. hold-xp is commit 4ac06b5 with the one line of commit 1166589 added to the top's
placement stage, left uncommitted, which is release 1.5 without the scan-leg change.

=========  ====================  ===================  ==============================================
Build      Commit                Top ``final.def``    Matches
=========  ====================  ===================  ==============================================
hold-14    4ac06b5               fab23fcc...          release 1.4, the same file
hold-leg   eed86b5               2a1d4216...          run leg-order's flow setup (+23.6) and hold
                                                      (+16.1)
hold-xp    4ac06b5, list at gpl  f3a439ae...          run xp-dont-use's 877 hold buffers
hold-15    1166589               0ca80e9b...          release 1.5, the same file
=========  ====================  ===================  ==============================================

hold-14 and hold-15 repeat the release builds exactly, and their classes at FF are the release records'
figures.

Classes at FF
-------------

Top's own hold-fix cells by class, from ``make hold-classes``:

=========================  =======  ========  =======  =======
Class                      hold-14  hold-leg  hold-xp  hold-15
=========================  =======  ========  =======  =======
input port                 360      206       418      246
clock crossing             73       58        223      184
register to register       41       13        73       52
scan input port            57       42        56       45
output port                67       67        34       34
scan hop between leaves    29       27        21       24
scan hop within a leaf     37       30        20       21
scan enable                12       3         11       6
channel output             0        0         5        12
channel input              5        5         7        6
no timed path              4        5         9        8
all cells                  685      456       877      638
area (um2)                 55.45    38.64     73.53    55.38
=========================  =======  ========  =======  =======

The cells that each stage added and that remain in the routed top, by the hold buffers' names in each
stage's DEF (hold-14 and hold-leg also hold two delay cells):

===================================  =======  ========  =======  =======
Stage                                hold-14  hold-leg  hold-xp  hold-15
===================================  =======  ========  =======  =======
clock tree (``9_cts``)               155      155       199      199
global routes (``10_grt``)           143      130       226      232
detailed routes (``11_drt``)         0        2         27       0
shift-mode hold (``11_shift_hold``)  385      167       425      207
===================================  =======  ========  =======  =======

Input ports and the scan legs
-----------------------------

In release 1.4, 236 of the 360 input-port cells came from the shift-mode hold repair: 113 on AXI4-Lite
inputs into ``u_regfile`` and 123 on AXI4-Stream data into ``u_loader.fifo_data``. The other 124 are
functional repairs, nearly all on AXI4-Stream inputs, and they hardly move between builds (124, 125, 129, 130). In
shift mode those registers take ``scan_clk`` through the cfg and load legs, and the inputs count from
the ``scan_clk`` register nearest the mean. The release 1.4 cfg leg carried four extra stages and landed
its registers late, so each AXI4-Lite bit needed up to five buffers. The stage's own lines:

.. code-block:: text

   hold-14  scan leg of cfg_clk: ... 4 more stages, registers at 347.0 ps (were 149.2), aim 340.5 ps, core registers at 305.5 ps
   hold-15  scan leg of cfg_clk: ... 0 more stages, registers at 297.1 ps (were 149.1), aim 301.8 ps, core registers at 301.8 ps

The same input in shift mode at FF on each routed top (one-corner session, the flow's final parasitics):

.. code-block:: text

   hold-14   176.1   input external delay (reference u_fifo.g_entry[3].entry_data[12])
             221.5 ^ u_regfile.write_addr[9]$_DFFE_PP_/CLK, after scan_leg_cfg_clk_stage_0 to _3
             5 hold buffers on s_axil_awaddr[9], slack 25.1
   hold-15   203.3   input external delay
             227.8 ^ u_regfile.write_addr[9]$_DFFE_PP_/CLK
             2 hold buffers, slack 26.2

Mean ``scan_clk`` arrival of each register group against the reference register, at FF on the same
parasitics (ps):

=================================  =======  ========  =======  =======
Shift mode, FF                     hold-14  hold-leg  hold-xp  hold-15
=================================  =======  ========  =======  =======
cfg registers minus reference      +16.8    -1.0      +26.0    -2.7
load registers minus reference     +0.5     -5.0      -1.4     -3.6
AXI4-Lite cells from the repair    113      42        161      43
AXI4-Stream cells from the repair  123      39        128      73
=================================  =======  ========  =======  =======

With the reference read once no leg loads the port, the legs land at or before the reference, and the
shift-mode repair adds 81 input-port cells on the release 1.4 layout and 116 on release 1.5's. On the hold-xp
layout the old offsets put the cfg registers 26 ps late and the count rose to 289.

Clock crossings and the do-not-use list
---------------------------------------

Every clock-crossing cell in every build lies on a path from ``cfg_clk`` to ``core_clk``, from the
settings registers of ``u_regfile`` into ``u_start_ctl`` (start pointers, start and stop) and into the
select indexes of ``u_cond_unit``. The only others are the shift-mode repair's cells from ``u_decoder``
into ``u_regfile`` (4 in hold-14, 6 in hold-xp). The functional repairs at the clock tree and on the global routes add them. Under the
do-not-use list the builder makes the top's core tree one level deeper (as the record "Sub-unit cells in
the top" found), while the cfg tree hangs from the divider and does not follow. The capture clock of
these paths comes about 35 ps later at FF and the launch clock stays where it was:

.. code-block:: text

   hold-14   858.6 ^ u_regfile.g_channel_settings[0].start_ptr_value[6]$_DFFE_PP_/CLK
             890.4 ^ u_start_ctl.ctl_start_ptr[6]$_DFF_P_/CLK (9 tree buffers), 2 hold buffers, slack 34.6
   hold-15   859.5 ^ u_regfile.g_channel_settings[0].start_ptr_value[6]$_DFFE_PP_/CLK
             926.6 ^ u_start_ctl.ctl_start_ptr[6]$_DFF_P_/CLK (10 tree buffers), 5 hold buffers, slack 38.8

Mean clock arrival at FF in functional mode, from the ``core_clk`` edge (ps):

=====================================  =======  ========  =======  =======
Functional mode, FF                    hold-14  hold-leg  hold-xp  hold-15
=====================================  =======  ========  =======  =======
cfg registers                          182.5    182.7     184.7    185.7
``u_start_ctl`` and ``u_cond_unit``    188.2    186.2     213.1    220.8
crossing cells at the clock tree       0        0         52       52
crossing cells on the global routes    67       56        142      132
crossing cells on the detailed routes  0        0         23       0
=====================================  =======  ========  =======  =======

At SS the same groups read 322.6 and 274.7 ps in hold-14, and 328.6 and 323.2 ps in hold-15. Note
that the cfg registers land with the core registers at SS in release 1.5 but 35 ps before them at FF,
although the clock tree stage places the divider's tap so that they land together at every corner. The
placement change also halved the AXI4-Lite output-port cells (67 to 34) and added cells inside
``u_regfile`` on the global routes (5 to 36 register to register), with 12 at the channel outputs.

Why the cfg registers land early at FF
--------------------------------------

The cfg registers take their clock from the output of the ``core_clk`` mux, ahead of the single trunk
buffer. The clock passes the divider's mux, the divider register from CLK to QN, an inverter, the cfg mux
and the builder's cfg tree of two levels. The registers of ``u_start_ctl`` and ``u_cond_unit`` hang from the
same mux output through ten buffers, the trunk buffer and nine levels of the builder's core tree. Each clock
path was followed from the ``core_clk`` port to every register's clock pin, and the delays of its cells and
wires were summed by stage. Means over the 171 cfg registers and the 146 core registers of the two units,
with the derates set to 1.0 (ps):

====================================  ======  ======  ========  ========
Stage                                 cfg SS  cfg FF  core SS   core FF
====================================  ======  ======  ========  ========
port and ``core_clk`` mux             33.6    19.4    33.6      19.4
divider's mux                         21.8    12.9
divider register, CLK to QN           129.8   63.3
inverter                              32.8    16.4
cfg mux                               36.8    19.5
tree buffers                          59.7    35.7    243.2     150.9
wires after the mux                   20.8    22.1    53.3      54.4
clock pin                             335.3   189.3   330.1     224.7
cfg minus core                        +5.2    -35.4
====================================  ======  ======  ========  ========

The wires take the same time at both corners, because ASAP7 has one set of parasitics, while every cell
is slower at SS. The core branch has 32 ps more wire than the cfg branch, and at SS the cfg branch makes up
for it with 38 ps more cell delay. From FF to SS the SLVT tree buffers slow down by a factor of 1.61, but
the divider register slows by 2.05 and the inverter after it by 2.00, so the cfg branch's surplus falls
from 38 ps at SS to -3 ps at FF. If the divider's cells scaled like the tree buffers, the cfg registers
would land only about 9 ps early at FF.

The divider register scales this way because it drives a heavy net with a slow edge. Its QN is also the
scan hop of chain 15 into ``scan_in[15]`` of ``g_channel[0].u_channel``, about 100 um to the south. The
register stands at (23.0, 125.6) um, and the six hold buffers that the repair put on the hop
(``hold2265`` to ``hold3916``) stand by the channel pin at (14.5, 26.7) um. The net carries 16.3 fF of wire
and 1.3 fF of pins, and QN falls in 95 ps at FF and 172 ps at SS. The hold path of the record above, in
the same sessions with the SDC's derates:

.. code-block:: text

   FF     3   17.5   94.5   58.6  779.1 v u_clock_reset.u_divider.divided$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
                                  859.7 ^ u_regfile.g_channel_settings[0].start_ptr_value[6]$_DFFE_PP_/CLK
                                  926.6 ^ u_start_ctl.ctl_start_ptr[6]$_DFF_P_/CLK
                                   38.9   slack (MET)
   SS     3   17.3  171.5  120.3  861.0 v u_clock_reset.u_divider.divided$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
                                  991.9 ^ u_regfile.g_channel_settings[0].start_ptr_value[6]$_DFFE_PP_/CLK
                                 1037.7 ^ u_start_ctl.ctl_start_ptr[6]$_DFF_P_/CLK
                                  195.0   slack (MET)

To weigh the hop, each session then reads a copy of ``final.spef`` in which the capacitance of the net's
branch to the hold buffers (15.6 fF) is set to zero. ``scripts/cfg_hop_spef.tcl`` writes the copy. It takes
the net on the output of the register that is the source of ``cfg_clk``, follows each load through its
chain of buffers, and keeps the one that ends at a channel's scan input (``hold2265/A``, ending at
``g_channel[0].u_channel/scan_in[15]``). In the net's resistor tree it walks from that pin back to the
first fork, and zeroes the ground and coupling capacitance of the five nodes in between. The cfg
registers then land at 253.7 ps at SS and 149.7 ps at FF, 76.4 and 75.0 ps before the core registers. The hop adds 81.6 ps to the cfg clock at SS
and 39.6 ps at FF, and that difference of 42 ps is the whole of the swing between the corners (40.6 ps).
Without it the two branches track each other within 1.4 ps, with the cfg registers about 75 ps early at
both corners.

The clock tree stage does not measure where the divider's mux is joined. It ties the mux to the trunk net
ahead of the last trunk stage, which with one stage is the ``core_clk`` mux output, and the builder then
makes the cfg tree (12 buffers, two levels) and the core tree (42 buffers, three to nine levels) as two
nets, each balanced only within itself. Nothing balances one against the other at any corner. The tap was
last moved by its flat insertion at SS (commit b96a0a1), and the match at SS in release 1.5 rests on the
hop's load and on the extra level that the do-not-use list gave the core tree. The plan's Clock tree
section, which says that the builder balances the cfg tree to the core registers, does not describe this
layout.

In release 1.5 the divided clock therefore lands 5 ps after ``core_clk`` at SS and 35 ps before it at FF.
The specification expects it later, which would make the paths from ``core_clk`` into the cfg domain the
hold-critical ones at FF. On this layout the critical direction is the other one, from ``cfg_clk`` into
``core_clk``, and all 184 crossing cells of hold-15 lie on it.

The figures of this section are printed by ``make cfg-clock-trace``, which runs
``scripts/cfg_clock_trace.tcl`` once per corner, each corner in a session of its own, on the routed top of
release 1.5 (``final.v`` and ``final.spef``) with the channel's release 1.5 views and
``constraints/tegmine_awg.func.sdc``, clocks propagated. The script walks back from every register's clock
pin to the ``core_clk`` port, through the input of each cell that carries a clock on an arc that no
constant blocks, and takes the delay of each wire and cell as the difference of the latest arrivals at its
two ends. The cfg registers are those that ``cfg_clk`` clocks, and the core registers are those of
``u_start_ctl`` and ``u_cond_unit`` that ``core_clk`` clocks. The hold paths above are in the sessions'
``ss.paths`` and ``ff.paths``. With the SDC's derates the means read 352.0 and 346.6 ps at SS and 198.8
and 236.0 ps at FF. Both groups read 3.6 ps later at FF and about 7 ps later at SS than in the table of
mean arrivals above, in the port and the mux that both share, and the offset agrees within 0.3 ps. That
common shift was not traced.

Run cfg-trace made them at commit 491c37a, on the top of release 1.5, which release 1.6 keeps. The top's
``final.v``, ``final.spef``, ``final.def``, ``final.odb`` and ``1_synth.sdc`` and the channel's views were
copied from the release build into the build folder, read-only, and given to make as old files
(``make cfg-clock-trace THREADS=2 -o build/tegmine_awg/final.v -o build/tegmine_awg/final.spef -o
build/awg_channel/views/awg_channel_ss.lib -o build/awg_channel/views/awg_channel_ff.lib``). No
synthesis or layout stage ran, and the build folder of the top holds only the copied files. The run
repeats the earlier hand sessions within 0.1 ps in every figure. The sessions' results carry two decimals,
and some figures round differently from the record's:

===================================  =============  ========================
Figure (ps)                          Hand sessions  ``make cfg-clock-trace``
===================================  =============  ========================
cfg minus core, SS                   +5.2           +5.1 (335.28 - 330.14)
cfg registers with SDC derates, SS   352.0          352.05
core registers with SDC derates, FF  236.0          235.95
cfg registers without the hop, SS    253.7          253.62
cfg registers without the hop, FF    149.7          149.61
hop, SS                              81.6           81.66
hop, FF                              39.6           39.69
===================================  =============  ========================

The earlier copy of the SPEF, edited by hand, also set the six resistors of the branch (1,420 ohm in all)
to 0.1 ohm, which joined the hold buffer's pin to the fork with almost no resistance. The scripted copy
keeps them, as the description of the weighing above says. Run on the earlier copy in place of its own, the
same script gives 253.66 and 149.69 ps, the hand sessions' figures, so the 0.04 and 0.08 ps come from
that edit alone. The only correction made to this section is the count of hold buffers on the hop, six
as the script finds them in the netlist, where five had been written.

The target fails when a session stops or a figure is missing. Given a unit that does not exist
(``make cfg-clock-trace CFG_TRACE_UNITS="u_start_ctl u_cond_select"`` with the same old files), both
sessions stopped and the target failed:

.. code-block:: text

   cfg clock trace at FF stopped: Error: cfg_clock_trace.tcl, 51 no core_clk register in u_cond_select
   cfg clock trace at SS stopped: Error: cfg_clock_trace.tcl, 51 no core_clk register in u_cond_select
   cfg clock trace: FAIL (the session at SS stopped early; the session at FF stopped early)

The script does not print the placement of the divider register and the hold buffers, the tree buffer
counts of the two nets, or the slow-down factors from FF to SS, which are worked from the table. These
were not checked again. TT was not traced.

How the classes are assigned
----------------------------

``scripts/hold_classes.tcl`` is the same at commits 4ac06b5 and 1166589. A cell takes the class of the
worst functional hold path through it, so a cell that the shift-mode repair added shows as the
functional path on its net: 385 of release 1.4's cells and 207 of release 1.5's come from that repair,
and most of them appear as input ports. The release 1.4 record's reading of its input-port cells, a port
budget counted from the registers' mean, covers only the 124 functional ones. Among up to 50 paths
through each cell, 116 cells in hold-14 and 105 in hold-15 see more than one class. None of them pair an
input port with a clock crossing, and at most 38 (in hold-15) pair a crossing with another class,
against moves of 114 and 111 cells, so a change of worst path cannot explain the moves.

What failed or went unchecked
-----------------------------

Sign-off, flat timing, the census and the full hold report were not run on these builds; only the
flow's reports and ``make hold-classes``. The per-cell paths, clock arrivals and stage of origin come
from scratch sessions on each routed top with the flow's final parasitics at one corner, which are not
part of the flow. The classes move with the corner by a few cells (hold-15 has 246, 256 and 252 input
ports at FF, SS and TT). The cause of the crossing cells' 32 ps and more of hold slack at FF after a
repair with 0 ps margin was not traced. A two-corner session on the routed top of hold-15 reads the same
38.8 ps on the path above as a one-corner session. The hop's weight was measured on a SPEF copy and not on a
layout with the hop moved, TT was not timed, and the divider's place in the scan order of release 1.4
was not checked. On the routed top ``all_registers -clock core_clk`` also returns the cfg and load
registers, because the scan legs join the scan inputs of their muxes to the core tree. The timer blocks
those arcs in functional mode and times no path through them, but the means above were taken on
registers grouped by the clock that the timer propagates to them.
