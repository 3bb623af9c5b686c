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

The kit's deck at the notch pins (release 1.4)
----------------------------------------------

The outline of release 1.3 moved the notch to the die's northeast corner (x 237.168 to 252.288 um,
y 129.06 to 248.4 um). The 33 pins now sit within 4 um of its inner corner: ``meas_valid`` and
``meas_result[31:16]`` on M4 along its west edge, ``meas_result[15:0]`` on M5 along its south edge. The
router's 66 markers are the same two kinds as above at each of them, and the router's own warning at the
end of detailed routing now names the notch as their cause and says that no wire mends them (the line
is quoted in ``tools/README.rst``).

Sign-off's DRC check runs the kit's deck on windows that the command draws. In the release 1.4 run
(``build/signoff/tegmine_awg/drc``) there were 130 windows of about 13 by 9 um, and only one of them
holds pin shapes at the notch: five of the 33 south-edge pins (``meas_result[0]``, ``[1]`` and ``[3]`` to
``[5]``). The other 28 pins were not checked by the deck, so the deck alone did not stand in for the
router there.

``make notch-drc`` (``scripts/notch_drc.py``) now does. It finds the notch as the outline's one inner
corner in the routed DEF, takes the pins whose shapes touch its two edges (33 are required), clips the
top's GDS to their bounding box and 2 um around it, runs the kit's KLayout deck on the clip and fails on
any marker of a metal or via rule within 0.1 um of a pin. The clip cuts cells at its border, where the
front-end rules break, so those rules are left to sign-off's deck over the whole die. It runs in CI and in
``make own-checks``, in 15 seconds.

On the release 1.4 build (clean clone of commit 934677b, top ``final.gds`` of the release run):

.. code-block:: text

   notch DRC: PASS, no metal or via marker at the 33 pins on the notch edges

``make notch-drc-probe`` puts an M4 rectangle 12 nm above ``meas_valid`` into the clip, and passes only
when the check fails at that pin:

.. code-block:: text

   notch DRC: meas_valid M4.S.1 at (236.884,130.056;237.168,130.056)
   notch DRC: meas_valid M4.S.1 at (236.884,130.068;237.168,130.068)
   notch DRC: FAIL, 2 markers at 1 of 33 pins
   notch DRC refused the clip with the probe shape

With 32 pins required in place of 33 it stops with ``33 pins on the notch edges, 32 expected``, and with
a relative output folder (an earlier version) it stopped because the deck wrote no report.

The clip has nothing beyond the outline, so the check says nothing about spacing to the shapes that the
readout discriminator puts in the notch; ``doc/integration.rst`` gives what it must keep clear.

==================================  ============================  ==============================
Check at the 33 notch pins          release 1.4, before           release 1.4, with notch-drc
==================================  ============================  ==============================
router markers                      66 (listed)                   66 (listed)
pins inside a sign-off DRC window   5                             5
pins checked by the kit's deck      5                             33, no metal or via marker
==================================  ============================  ==============================

The listed markers held to the notch pins (release 1.7)
-------------------------------------------------------

The flow checks counted the router report's markers and passed any count, kind or place as long as
``signoff/pending`` had a row for the level, so a report with the 66 markers and a short between
``dac_data[37]`` and ``dac_data[38]`` on M5 passed. The drc item now takes the count from the first word
of the row. It finds the notch as the inner corner of the routed database's outline, and the pins as the
shapes of the ``meas_*`` ports whose outer edge lies on the notch's west or south edge. Each marker must
be a short or an end-of-line fault that names one of these pins against an obstruction, and its box must
touch that pin's edge on the notch. Each pin must have exactly one of each kind, and every line of the
report must belong to a marker. A level without a row must still have no marker.

On the top routed from the release 1.7 sources, both router reports (routing stage and shift-mode hold
stage, equal byte for byte) hold 66 markers: 33 shorts and 33 end-of-line faults, two at each of the 33
pins, 34 on M4 along the notch's west edge and 32 on M5 along its south edge. The flow checks pass on it:

.. code-block:: text

   drc            pass  66 markers in 11_shift_hold.drc.rpt, as tegmine_awg-route-drc lists: a short and
                        an end-of-line fault at each of the 33 measurement pins on the notch

``make route-drc-probe`` runs the item alone on copies of that report in ``tests/cases/route_drc`` and
passes only when each is refused with the fault named in the Makefile. It runs in CI as its own step, in
about 10 seconds.

===============  ================================================  ==========================================
Case             Change to the report                              Refusal
===============  ================================================  ==========================================
extra_short      a short between ``dac_data[37]`` and              67 markers, 66 listed, short not between a
                 ``dac_data[38]`` at (40, 1) um on M5              notch pin and the notch
moved            the short of ``meas_result[20]`` moved 96 nm      off the notch edge of ``meas_result[20]``,
                 along the edge, between two pins                  which has no short
third_type       the end-of-line fault of ``meas_result[3]``       not a short or an end-of-line fault
                 named Metal Spacing
missing          the short of ``meas_result[9]`` left out          65 markers, 66 listed, ``meas_result[9]``
                                                                   has no short
truncated        the last marker without its box line              65 markers, two unparsed lines
markers          none, with a pending list without the row         not listed
===============  ================================================  ==========================================

.. code-block:: text

   drc            FAIL  67 markers in extra_short.rpt, 66 listed as tegmine_awg-route-drc; Short on M5 at
                        (39.9880, 0.9990) - (40.0120, 1.0010) is not between a notch pin and the notch
                        (net:dac_data[37] net:dac_data[38])
   drc            FAIL  66 markers in moved.rpt, Short on M4 at (237.1670, 132.4320) - (237.1690, 132.4560)
                        is off the notch edge of meas_result[20]; meas_result[20] has 0 Short
   drc            FAIL  66 markers in third_type.rpt, Metal Spacing on M5 at (240.4400, 129.0600) -
                        (240.5440, 129.0600) is not a short or an end-of-line fault; meas_result[3] has 0
                        Lef58SpacingEndOfLine
   drc            FAIL  65 markers in missing.rpt, 66 listed as tegmine_awg-route-drc; meas_result[9] has 0
                        Short
   drc            FAIL  65 markers in truncated.rpt, 66 listed as tegmine_awg-route-drc; unparsed line
                        'violation type: Short'; unparsed line 'srcs: net:meas_result[0] obstruction:' and
                        1 more
   drc            FAIL  66 markers in markers.rpt, not listed in /dev/null as tegmine_awg-route-drc

With the former item the probe stopped at its first case, which passed as ``67 violations in
extra_short.rpt, listed in pending as tegmine_awg-route-drc``. The cases hold the pins' coordinates of
this layout, so a layout that moves the notch pins needs new copies. The whole of ``make ci`` was not run
for this change; the flow checks of both levels and the probe were run on the routed databases and
reports of the release 1.7 sources.
