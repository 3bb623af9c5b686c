Router markers of the top
=========================

The top's first routed layout on track (run top-route-on-track) left 72 router markers. Four were M7
VSS straps over channel 4, two were M2 rails at the notch, and 66 are at the 33 measurement pins on the
notch's inner edges. The run top-outline-ports of the new outline leaves the 66 at the pins and no other.

M7 straps below the die
-----------------------

::

   violation type: Outside Die
     srcs: net:VSS
     bbox = (358.1280, -0.0110) - (358.6720, 0.0000) on Layer M7

The top grid covered the 1.2 um strip under the channel row, which had no rows. The grid generator
filled it with M5 stubs and 32 nm M6 channel-repair stripes, and where one of those lay at y = 0 to 32 nm
(under channel 4) the M6-M7 via's enclosure took the M7 strap 11 nm below the die. The strip now holds
the port band's row, whose rails the M5 and M6 straps reach in the usual way, and every row keeps one row
height off the south and north edges. No M1 to M7 supply shape lies outside the die (checked on the
routed DEF).

Rails at the notch
------------------

::

   violation type: Lef58EolKeepOut
     srcs: net:VDD obstruction:
     bbox = (84.6540, 124.4700) - (84.6720, 124.4700) on Layer M2

The west column's rows, and the spine band's top row under it, ended on the notch's west edge, so the M2
rails at its two corners ended against the notch. The rows now end 108 nm (two sites) short of that edge,
and the markers are gone.

Measurement pins
----------------

Each of the 33 pins has two markers, both against an obstruction without a name. A pin on the notch's
west edge (M4, for example ``meas_valid`` at 84.588 to 84.672 um by 124.896 to 124.920 um):

::

   violation type: Short
     srcs: net:meas_valid obstruction:
     bbox = (84.6710, 124.8960) - (84.6730, 124.9200) on Layer M4
   violation type: Lef58SpacingEndOfLine
     srcs: net:meas_valid obstruction:
     bbox = (84.6720, 124.8560) - (84.6720, 124.9600) on Layer M4

A pin on the notch's south edge (M5, ``meas_result[0]`` at 88.560 to 88.584 um by 123.846 to 123.930 um):

::

   violation type: Short
     srcs: net:meas_result[0] obstruction:
     bbox = (88.5600, 123.9290) - (88.5840, 123.9310) on Layer M5
   violation type: Lef58SpacingEndOfLine
     srcs: net:meas_result[0] obstruction:
     bbox = (88.5200, 123.9300) - (88.6240, 123.9300) on Layer M5

The two shapes are the pin and the notch itself, which the router models as an obstruction on every
layer. The short is the pin's edge abutting it, and the end-of-line rule (M4 and M5: 24 nm from a line end
narrower than 25 nm) is broken because the pin ends on the edge. Neither can be cured by a wire.

The case in ``tests/cases/notch_pin`` shows this on the smallest layout: an L die of 10.8 um with two
buffers, routed alone, one pin on the notch's west edge and one on the die's west edge. It is run as
``CASE=notch make tegmine_awg-shell SCRIPT=tests/cases/notch_pin/route.tcl`` for each case.

==========  ==================================================  =======  ==========================================
Case        Pin a                                               Markers  Rules
==========  ==================================================  =======  ==========================================
outer       M4, 84 nm, on the square die's east edge            0
notch       M4, 84 nm, on the notch's west edge                 2        Short, end of line, both with obstruction
wide        M4, 120 nm wide, on the notch's west edge           3        Short with obstruction, width table,
                                                                         rectangles only
vertical    M5 along the notch's west edge                      5        Short on M4 and M5, cut short on V4, cut
                                                                         spacing on V3, outside die
inset       M4, ending 1 nm short of the notch's west edge      2        Metal spacing, end of line, both with
                                                                         obstruction
==========  ==================================================  =======  ==========================================

Pin b, on the die's west edge, is clean in every case. A pin is clean on the die's outer edges and
breaks a rule on the notch's edges whatever its shape, and a pin that keeps clear of the notch by the
spacing is no longer on the outline, which the pin check and the chip's abstract need. The markers are
the router's model of a non-rectangular die, so they stay listed in ``signoff/pending`` with this case,
and the sign-off DRC deck stands in for the router at the notch. On the layout of commit 017fe07,
``signoff run signoff/tegmine_awg.toml --only drc`` passed all three items. The deck ran on 153 of the
die's 765 windows, drawn by the command, and whether one of them holds the notch's pins was not checked.

=======================================  ================  ==================
Router markers                           top-scan-leg      top-outline-ports
=======================================  ================  ==================
measurement pins, short and end of line  66                66
M2 rails at the notch corners            2                 0
M7 straps outside the die                4                 0
total                                    72                66
=======================================  ================  ==================

Supply shapes past the outline
------------------------------

The grid generator also took the M9 pin straps, and the M6 and M8 shapes of the supply pins, 9 nm past
the die's south and north edges, in the first layout as in the new one. The router neither routes nor
checks M8 and M9, so it gave no marker. The power grid stage now trims every supply shape and pin to the
die, and no supply shape of the routed DEF lies outside the die or in the notch (commit e157ade, with the
same timing and router markers).

A short beside the trunk (release 1.2)
--------------------------------------

With the lockup latches moved and the divider's scan leg, the routing stage left 67 markers: the 66 at
the measurement pins and one short on M6 at (132.1, 118.3) um between the scan enable's tree (net6) and
a clock net below the second trunk stage (``clknet_1_0_0_clock_trunk_1``), which the router's last
rounds did not mend. The shift hold stage, which routes the nets it touched again, now also rips up
both nets of each short in the routing stage's marker report and routes them again (commit 0ae4e4a).
After it the top has the 66 markers at the notch pins alone, as before.
