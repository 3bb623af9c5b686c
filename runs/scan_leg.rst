Scan legs timed with the port unloaded
======================================

In shift mode the cfg, load and divider registers take ``scan_clk`` from a node of the core tree
through their muxes' scan inputs (``9_scan_leg``). Each leg is built to land its registers on the mean
arrival of the top's core registers at SS. Since release 1.1 the aims carried offsets (cfg +35 ps,
load -10 ps), set from flat timing on earlier layouts and explained as the estimate misreading each
leg's wire. In release 1.4 the cfg registers came out last of all registers in shift mode, and
``scan_clk``'s skew was the thinnest clock margin:

.. code-block:: text

   scan leg of cfg_clk: ... registers at 347.0 ps (were 149.2), aim 340.5 ps, core registers at 305.5 ps

   flat, shift SS, mid arrival (ps)     top core registers 269.6 to 278.2, u_regfile 313.4 to 321.0
   shift  SS     scan_clk          30318      345.0     51.3

Cause
-----

The three muxes' scan inputs stay on the ``scan_clk`` port's net until their legs are built. Their
wires load the port's driver, and the whole core tree behind it, by about 40 ps at SS. The stage read
the core registers' reference in that state, and timed each leg while the later legs still hung on the
port. On the layout of run xp-dont-use, one register (``u_decoder.address[0]``) read 346.9 ps (mid of
early and late) before the legs were built and 306.9 ps after, against 305.7 to 311.2 ps for its group
in flat timing. Flat minus the stage's estimate came out in the order the legs are built, the same on
three layouts: cfg about -31 ps, load about -16 ps, divider +2 ps. The offsets made up for part of this
on the layout they were set on and not on others: on xp-dont-use the same offsets put the cfg
registers 50 ps after the core registers and broke both ``scan_clk`` targets
(``runs/dont_use.rst``).

Fix
---

``9_scan_leg`` now gives each mux its tap buffer and leg net first, times the design again, reads the
core registers' mean, and only then chooses each leg's tap and stages. The offsets are gone, and every
leg aims at the mean itself (commit eed86b5). On the xp layout the reference now reads 301.8 ps, and
flat timing puts the top's core registers at 303 to 311 ps.

Runs
----

leg-order is the release 1.4 build with the new stage, from the top's floorplan on (the settings file
changed). xp-leg adds the do-not-use list at the top's placement (commit 1166589). Flat figures come
from ``make flat-timing`` on each routed layout.

=====================================  =============  ==============  =============  =============
Flat figure                            release 1.4    leg-order       xp-dont-use    xp-leg
=====================================  =============  ==============  =============  =============
scan_clk skew, SS / TT / FF (ps)       51.3 / 39.7 /  34.3 / 34.3 /   73.9 / 57.2 /  34.7 / 31.1 /
                                       34.3           35.8            49.0           29.9
scan_clk insertion, SS (ps)            345.0          323.0           392.0          349.0
core_clk insertion, SS (ps)            326.1          324.7           343.7          349.5
core_clk skew, SS (ps)                 30.9           30.6            25.6           34.7
flat timing                            pass           pass            fail           pass
=====================================  =============  ==============  =============  =============

``scan_clk``'s skew now equals ``core_clk``'s at SS on both layouts, because the legs land inside the
core registers' spread. On xp-leg the top's sign-off (run on a copy of the channel's sign-off, so its
``levels`` and ``record`` checks could not pass there) gave setup +46.5 ps and hold +16.3 ps, and every
own check passed: hold-fix share 3.68% at the top (638 buffers), design 2.09%, hold at TT +17.5 ps,
top VSS drop 1.79% of its 2%, no metal or via marker at the notch pins. The release that followed is
recorded in ``runs/release_1.5.rst``.
