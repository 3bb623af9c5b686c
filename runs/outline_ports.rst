Top outline from its contents, and port buffers
===============================================

The first outline of the L (run top-scan-leg) was drawn around a channel placed at 63% with a spine band
of 20 rows and a west column of 100, sized before their contents were known. It had a bounding box of
76,232 um2 and a core of 64,929 um2 at 57.3% at placement, and its 214 DAC and scan outputs were driven
by the channels' own buffers, which sign-off's electrical check refused:

::

   fail port_buffers: 214 ports (dac_data, dac_valid, scan_out) meet logic with no buffer or pad between

Sizing
------

The floorplan script now counts the contents of each band in the synthesized netlist, with every flop at
its scan twin's size and one port buffer for each port, and makes the rows from them, so the outline
follows any channel size. The port band under the channel row holds the 33 DAC buffers of a channel in
one row. The spine band holds the largest spine fence (41.8 um2 in a 32 um fence) and its top row, which
is trimmed at the notch. The west column holds the rest of the top's cells and its port buffers
(871.3 um2), and at least the 195 west pins above the clock pins at two M4 tracks.

The first sizing put both bands at 63%. The spine band was 9 rows tall, and global routing stopped at
the notch corner, where the column's buses enter the band:

::

   [WARNING GRT-9012] 3% of the die asks for more than detailed routing can fill, up to 160% near (84.4, 119.7) um.
   [ERROR GRT-0232] Routing congestion too high.

1,107 nets run from the column to the channels east of channel 0 and their fences, so the band's height
is set by its wires rather than its cells. Four further densities were tried (spine band and column),
each a row of ``runs/runs.rst`` named after them (top-outline-30-45 and so on):

==============  ===========  ========  ==================  ====================  ===============================
Densities       Spine rows   Column    Setup at 12_final   Router markers        Note
                             rows      (SS)
==============  ===========  ========  ==================  ====================  ===============================
63% / 63%       9            61        stopped at 10_grt   not run               congestion at the notch corner
30% / 45%       18           85        +10.4 ps            126                   60 at the channels' north pins
40% / 55%       14           70        -6.3 ps             66                    ``cond_bit`` of channel 5
35% / 50%       15           77        stopped at 10_grt   not run               -556.8 ps after repair
30% / 55%       18           70        +16.9 ps            66                    kept
==============  ===========  ========  ==================  ====================  ===============================

The rows of the final run (top-outline-ports) are those of the 30% / 55% run (top-outline-30-55, +18.9 ps
at sign-off), with the short rows of the west margin added (see *Placement legality* below), which moved
the placement a little: +3.1 ps at 12_final and +5.6 ps at sign-off.

The 35% / 50% run filled the column so that hold repair found no room (RSZ-9481, "the rows are packed
where 60 fixes of hold want their cells") and setup repair strung dozens of buffers on the condition
path. The 60 extra markers of the 30% / 45% run were shorts and spacing faults at the channels' north pins
on M5: the channel stood 1.104 um above the die's edge, off the M2 and M6 tracks. It now stands a whole
number of 576 nm (the common pitch of M2, M4 and M6) above the edge, at 1.152 um.

Port buffers
------------

Every output port now has a BUFx4 of the top. Each DAC buffer is placed in the port band straight below
its pin and the band is an exclusive region, so no other cell lands there. The scan_out pins stand on the
east edge at the spine band's height, and their buffers at its east end. The buffers and their nets are
kept from repair, because a cell added on a DAC net could only be legalized outside the band. The
floorplan check holds each DAC buffer under the channel row within 2 um of its pin, and refuses a layout
in which the buffer of ``dac_data[0]`` was moved up into the column (``buffers FAIL 1 of 214``).

Placement legality
------------------

Sign-off's placement check could not judge the first layout with a port band:

::

   error legal: check_placement gave no verdict
   RESULT 1 vector::_M_range_check: __n (which is 450) >= this->size() (which is 91)

The check reads the core from the rows, here from the port band at 0.27 um, and indexes the rows as one
grid from the lowest. The port band and the spine band (from 119.07 um) leave 440 row positions without
a row, and row 450 lies past the end of the list. Rows added in those positions to a copy of the check's
own database made it pass, and layouts with no gap pass too. The floorplan now puts a short row (18 sites,
0 to 0.972 um) in each of those positions in the west margin, and an exclusive region with no members keeps
them empty. The check then passes all four items.

Results
-------

=====================================  ================  ==================
Figure                                 top-scan-leg      top-outline-ports
=====================================  ================  ==================
die (um)                               503.28 x 151.47   503.28 x 143.10
bounding box (um2)                     76,232            72,019
core area of the L (um2)               64,929            63,995
utilization at placement               57.3%             58.3%
rows: port band, spine band, column    0, 20, 100        1, 18, 70
outputs without a port buffer          214               0
setup at SS, 12_final                  +3.4 ps           +3.1 ps
hold at FF, 12_final                   +9.1 ps           +12.1 ps
setup at SS, sign-off                  +12.0 ps          +5.6 ps
DAC output setup at SS, sign-off       not read          +142.3 ps
DAC output hold at FF, 12_final        +10.3 ps          +18.0 ps
core_clk to the channel pins at SS     343 to 353 ps     308 to 319 ps
shift-mode hold, sign-off, SS/TT/FF    -14/-19/-39 ps    -23.2/-29.3/-43.1 ps
router markers                         72                66
=====================================  ================  ==================

Sign-off figures are from ``signoff run signoff/tegmine_awg.toml --only electrical,slack`` and
``--only placement,goals`` on the routed layout of commit e157ade (017fe07 gave the same figures). The
electrical check passes all 13 items, port_buffers included, and placement passes 4 of 4. The goal on
die_area_um2 fails at 72,019 um2, and bench_samples_per_cycle was not measured in these runs.

With the present channel (81.5 um wide) the channel row alone takes 59,926 um2, so neither the
69,400 um2 limit on the bounding box nor 63% can be met. The floorplan stage, run outside the build on a
copy of the channel's view narrowed to 76.302 um (its east-edge pins moved with the edge), gives a die of
472.176 x 144.180 um with 74 column rows, a bounding box of 68,078 um2, and an L at about 62% on the
contents measured here (an estimate, since that outline was not placed).

Shift-mode hold at the AXI4-Lite inputs and the load_clk-to-core synchronizers is worse at SS and TT
(9 and 21 of 7,505 endpoints against 8 and 16) and about the same at FF (98 against 106). The clock pins
now stand at the spine band, below the AXI4-Lite pins, and the flow does not repair hold in shift mode.
The forwarded clock's shift-mode output hold at ``cfg_clk_out`` is -3.2 ps at FF (-3.5 ps before).
The sign-off DRC deck was run on this layout as recorded in ``runs/route_drc.rst``.
