Sub-unit cells in the top
=========================

The top's routed netlist of release 1.4 holds 611 logic cells of the kinds that the layout's do-not-use
list names (``*xp*``: 420 INVxp33, 57 NOR2xp33, 37 INVxp67 and others). Synthesis gives none and the
channel has none. They come from the top's global placement stage (``6_gpl``), which opens its database
through ``load_top_stage`` without the list, so the timing-driven placement's repair may pick them. Every
later stage sets the list, and sign-off passes with them.

Run xp-dont-use gave ``6_gpl`` the list (``set_dont_use $dont_use_cells`` after loading, as ``8_place``
does) and rebuilt the top from that stage on the release 1.4 build, with the channel unchanged. The top
then has no such cell, setup and hold are still met and the router leaves the same 66 markers. The clock
tree changed: the builder made the top's core tree one level deeper (9 levels against 8), so the channel
pins came 20 ps later and the top's own core registers 39 ps later at the clock stage:

.. code-block:: text

   release 1.4   top core registers: 968, mean 282.7 ps, earliest 278.1 ps, latest 285.8 ps
   xp-dont-use   top core registers: 968, mean 321.5 ps, earliest 318.4 ps, latest 325.3 ps

The scan leg of the cfg registers aimed at the core registers' mean at that stage plus an offset of
35 ps, and so landed them at 388 ps. Flat after routing, the core registers
came in at 330 to 342 ps, close to the estimate this time, and the cfg registers at 385 to 392 ps, so
``scan_clk`` in shift mode missed both its targets:

.. code-block:: text

   flat timing: FAIL (shift SS scan_clk insertion 392 ps over 380; shift SS scan_clk skew 74 ps over 60)

=================================  =============  =============
Figure                             release 1.4    xp-dont-use
=================================  =============  =============
``*xp*`` cells in the top          611            0
sign-off setup / hold (ps)         +40.6 / +16.2  +43.7 / +16.1
flow setup at SS (ps)              +21.5          +39.4
core_clk insertion, flat SS (ps)   326.1          343.7
scan_clk skew, flat SS (ps)        51.3           73.9 (fail)
scan_clk insertion, flat SS (ps)   345.0          392.0 (fail)
top hold buffers                   683            877
top hold-fix share                 3.70%          4.83%
router markers                     66             66
=================================  =============  =============

The sign-off run of xp-dont-use also failed its ``levels`` and ``record`` checks, because the channel's
sign-off in that build was a copy from another folder (its GDS judged elsewhere, its power not counted);
these say nothing of the layout.

The change was not taken as it stood. The scan leg's error was then traced to the stage itself: it timed
the reference while the three legs' mux inputs still loaded the ``scan_clk`` port (``runs/scan_leg.rst``).
With that fixed, the list at ``6_gpl`` was taken (commit 1166589, run xp-leg): no ``*xp*`` cell in the top,
``scan_clk`` skew 34.7 ps at SS, and every own check passes.
