Hand-off views and the top's port arcs
======================================

``make handoff`` gathers the views of both levels in ``build/handoff``: the routed databases (odb and
DEF), the GDS with the standard-cell and SRAM layouts merged (the channel's inside the top's), the
abstracts, Liberty at SS, TT and FF, the netlists with and without tap, filler and decap cells, SPEF and
the SDC of each mode. The top's Liberty and abstract come from ``flow/tegmine_awg/9_views.tcl``, one
corner a session, timed from the functional SDC with its ``set_driving_cell`` line taken out, as the
channel's views are. The views here were written from the routed databases of commit 33f8daa, and the
figures below come from ``make THREADS=4 handoff-compare`` at commit 5d1b9e6. SRAM timing rests on the
typical-only view of the macros, so every figure is an estimate.

Method
------

Each of the top's Liberty arcs at a port is read at zero slew on both of its pins and at the views'
load (10 fF on the DAC buses, 5 fF elsewhere). The flat side is the session of the flat timing script,
both levels with their routed netlists and SPEF, on the same constraints. Every input delay is set to
0 from the clock's edge at its port and every output delay to 0, and the clock uncertainty is taken
out, because the Liberty carries none. An input's setup figure is the time before the capturing edge
at the clock pin by which it must arrive, and its hold figure the time after the launching edge for
which it must stay. An output's figures are its latest and earliest time from the launching edge.
The scan ports are left out, because the views are functional.

Results
-------

The table gives, for each port group, the port with the largest difference. Differences are the
Liberty's figure less the flat one.

==========================  ======  =========  =========  ==========  ==========  ==========
Port group, check           Corner  Liberty    Flat       Difference  TT diff.    FF diff.
==========================  ======  =========  =========  ==========  ==========  ==========
``meas_result`` setup       SS      -191.3     -191.3     0.0         0.0         0.0
``meas_result`` hold        SS      360.1      360.1      0.0         0.0         0.0
``s_axil_wdata`` setup      SS      -269.4     -269.4     0.0         0.0         0.0
``s_axil_wdata`` hold       SS      405.2      405.2      0.0         0.0         0.0
``s_axis_tdata`` setup      SS      -234.3     -234.3     0.0         0.0         0.0
``s_axis_tdata`` hold       SS      353.7      353.7      0.0         0.0         0.0
``dac_data`` latest         SS      703.5      738.5      -34.9       -26.2       -22.1
``dac_data`` earliest       SS      662.3      630.3      +32.0       +24.8       +20.8
``s_axil_rdata`` latest     SS      774.6      814.4      -39.8       -28.6       -23.1
``s_axil_rdata`` earliest   SS      717.1      682.8      +34.3       +25.6       +20.7
``s_axis_tready`` latest    SS      676.6      710.2      -33.6       -25.2       -20.5
``s_axis_tready`` earliest  SS      642.9      611.3      +31.5       +24.0       +19.8
``core_rst_n`` setup        SS      -404.7     +52.6      -457.3      -372.2      -328.1
``core_rst_n`` hold         SS      507.1      none       none        none        none
``cfg_clk_out`` edge        SS      none       490.8 to   none        none        none
                                               580.2
==========================  ======  =========  =========  ==========  ==========  ==========

Every input constraint agrees to 0.1 ps at every corner, on the 141 functional inputs (282 setup and
hold figures a corner) of core_clk, cfg_clk and load_clk. Four differences remain, and the chip must
allow for each.

Clock to output without derate
   The clock-to-output arcs come out 4.7 to 5.0% short at the latest and as much long at the
   earliest, which is the 5% on-chip variation of the constraints. The writer applies the derates to
   the constraint arcs but not to the delay arcs. The chip must derate the block's delay arcs by 5%
   (``set_timing_derate -cell_delay`` on the instance), as it does its own cells. The clock tree path
   arcs have the same fault: 526.9 ps for core_clk at SS against 553.2 ps flat.

AXI4-Lite on the wrong edge
   The register file is clocked by cfg_clk, whose registers change on every other rising edge of
   core_clk, through the divider. The Liberty relates the arcs of all 42 AXI4-Lite inputs and 41
   outputs to the falling edge of core_clk, while their values equal the flat figures counted from
   the rising edge that the divider follows. A timer reading the Liberty would be half a core_clk period (344.8 ps) off and would not
   know that only every other edge counts. The AXI4-Lite ports must therefore be timed against
   ``cfg_clk_out`` with the block's SDC.

No arc for cfg_clk_out
   The forwarded clock has no arc to ``core_clk`` in the Liberty. Flat, its edges reach the pin 490.8
   to 580.2 ps after the core_clk edge at SS, 383.7 to 447.7 ps at TT and 326.5 to 377.2 ps at FF,
   with the derates. The integration notes give these figures.

Resets bounded tighter than needed
   The writer leaves out exceptions with ``-to`` (its warning LPN-0006), so the three resets, which the
   SDC bounds to one core_clk period and exempts from hold, get ordinary setup and hold arcs. Their
   hold arcs ask the chip to hold a reset 507 ps after the edge at SS. The resets are asynchronous and
   synchronized inside the block, so the chip may ignore these arcs, and the SDC states the real bound.

Not checked
-----------

An earlier version of this record said that the GDS's outline layer (DIEAREA, 235/0) was the L's
bounding box and entered the notch. That came from a KLayout query over the notch, which returns every
shape whose bounding box meets it. The layer holds one polygon, the L. On the hand-off GDS of release
1.4 (``build/handoff/tegmine_awg.gds`` of the release build), each layer merged and cut with the notch
leaves no area, on every layer. The arcs were compared at zero slew only, not across their tables. No Liberty of shift mode was written.
The abstract was not read back by a router, and the GDS of the hand-off was not checked again here
(the sign-off runs cover the same GDS). The layout has filler and decap cells but no metal fill, since
the flow inserts none. The kit has one set of extraction rules, so each level has one SPEF for every
corner. The SDCs are those of sign-off and source the sign-off command's helper for the port budgets
(``at_mean_arrival``), which the chip must supply or replace by a ``-reference_pin``.

Release 1.1
-----------

``make handoff`` ran in the clean clone of commit 9086fea after ``make signoff`` (``runs/release_1.1.rst``)
and wrote every view into ``build/handoff``: the odb and DEF, GDS, LEF, Liberty at SS, TT and FF, the
netlists with and without physical cells, SPEF and the SDC of each mode, for both levels, with
``SHA256SUMS``. The port comparison completed. At SS every functional input agrees to 0.1 ps, the
outputs keep the difference of the missing 5% derate on delay arcs (``dac_data`` latest 628.9 against
659.6 ps flat, earliest 586.8 against 558.0 ps), and the reset and ``cfg_clk_out`` rows are as described
above. The router's view writer warns that it leaves out path exceptions given with ``-through`` or
``-to``, so the views time the top's own scan data pins for setup, which makes them tighter, not looser.

Release 1.2
-----------

``make handoff`` ran in the clean clone of commit 0ae4e4a after ``make signoff`` on the release 1.2 build
(``runs/release_1.2.rst``) and wrote every view into ``build/handoff``. ``make pin-table clock-table
port-table scan-table`` then wrote the integration tables from that build. The comparison of the top's
Liberty with flat timing (``build/reports/handoff_compare.txt``) was not summarized here again.
