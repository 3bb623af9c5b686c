Setup of the north row's DAC outputs in the flow's own timing
==============================================================

The flow checks of the routed top (``make flow-checks``) read -4.8 ps of setup at SS on the north row's
DAC outputs, where sign-off's slack check reads +11.6 ps and flat timing +24.0 ps on the same layout
(release 1.3, design of commit b96a0a1). This record traces the difference to its cause, records three
attempts in the top's layout that missed, and the fix inside the channel that closed it (commit 6c743c9,
release 1.4): the row ``tegmine_awg-route-wns`` has left ``signoff/pending``.

::

   setup          pass  worst slack -4.8 ps at ss, listed in pending as tegmine_awg-route-wns

(flow checks of a clean checkout of commit 81fc699, ``runs/release_1.3.rst``.)

The failing path
----------------

The north row is mirrored, so its DAC pins face the north edge, and each DAC bit runs from the channel's
pin through a repeater in the north band (y = 248 um), about 130 um of wire to a band repeater in the
spine band (y = 123 um), often a second buffer there, and about 125 um of wire to its port buffer in the
port band (y = 0.5 um). At SS the top's part takes about 140 ps. The budget of 310 ps counts from the
mean clock arrival at the top's registers, which the constraints give the timer as one reference register
(``at_mean_arrival`` of the sign-off command's SDC helper).

Cause
-----

``make dac-reference`` (``scripts/dac_reference.tcl``) times the worst DAC output in the layout tool's
timer at SS and splits its required time into the reference register's arrival and the rest. On the
routed top of the release 1.3 build (a clean checkout of commit dc28190, sign-off's parasitics from that
build's top sign-off):

============================================  ==================  ==================
                                              flow's extraction   sign-off's SPEF
============================================  ==================  ==================
worst DAC output                              ``dac_data[108]``   ``dac_data[184]``
data arrival (ps)                             633.47              645.18
reference register's early / late arrival     255.34 / 293.92     257.22 / 296.97
mean arrival of the core_clk registers        274.63              277.09
reconvergence credit                          13.33               13.35
slack, reference early with the credit        -5.20               -15.01
slack, reference late, no credit              +20.05              +11.38
slack, reference at the mean, no credit       +0.76               -8.49
============================================  ==================  ==================

The layout tool's timer takes the reference register's clock at its early arrival, with credit for the
clock path it shares with the launching channel (the first row). Sign-off's timer takes it at its late
arrival without credit: its report of ``dac_data[184]`` shows the reference register
``u_cond_unit.g_select[3].select_index[1]`` at 297.3 ps and no reconvergence term, for +11.6 ps; the
split's late reading of the same path gives +11.4 ps. The two versions of ``at_mean_arrival`` pick
different registers, but both sit at the mean (257.1/297.1 and 257.2/297.0 ps early and late), and timing
the layout tool's path against sign-off's register moved it by 0.1 ps, so the choice of register is not
the cause. The flow checks load SS and FF together, which moves the reference register and gives -4.8 ps
against -5.2 ps with SS alone; the flow's extraction reads these paths about 10 ps faster than sign-off's.

So the difference between -4.8 and +11.6 ps is where each timer takes the reference register's clock,
about 26 ps, less the extraction's 10 ps. Against the mean arrival itself, which the budget names, the
worst north DAC output reads -8.5 ps on sign-off's parasitics with the channel's timing view, and about
+4 ps in flat timing (+24.0 ps less the 20 ps between the reference register's late arrival and the
mean; not run as a separate session). This is listed as a weakness in README.

Attempts
--------

Each attempt changed one setting of the top and ran the top from its floorplan on the release 1.3 build's
channel (``make tegmine_awg-12_final``, THREADS=4). "Flow reading" is the flow checks' timing (the
layout tool's timer, its extraction, SS and FF loaded); "final" is the ``12_final ss`` line of the stage
log, on the open extractor's parasitics that sign-off also reads.

======  ==============================================  ===============  ==========  ==========================
Run     Change                                          Flow reading     Final       Other
======  ==============================================  ===============  ==========  ==========================
base    release 1.3                                     -4.8 (108)       -15.1       sign-off +11.6, flat +24.0
wns-1   ``dac_repeater`` BUFx12f to BUFx16f             -15.5 (190)      -20.1
wns-2   ``dac_port_buffer`` BUFx6f to BUFx10            -22.3 (136)      -20.8
wns-3   ``top_tree_stages`` 1                           -14.8 (111)      -15.8
wns-4   ``top_tree_stages`` 2                           +17.3 (190)      +2.9        see below
wns-5   channel ``dac_hold_margin`` 35 to 0             +14.4 (134)      +9.8        sign-off +34.9, flat +55.5
======  ==============================================  ===============  ==========  ==========================

The number in brackets is the worst DAC bit. wns-1 to wns-3 ran on working copies before the setting
was committed (wns-3 with the same code under other net names); wns-4 ran with the committed code and
``set top_tree_stages 2``, and its flat timing and flow checks were run on it.

wns-1 and wns-2 strengthen the north band's repeaters and the port buffers (the outline and the band's
rows stay as they were; BUFx12f, the next port buffer, is wider than the two rows of port buffers allow
at the DAC pin pitch). Both left the reference where it was and moved the routed repair's choices, and
the worst bit came out 10 to 18 ps later.

wns-3 and wns-4 move the reference instead. The tree builder balances the channels' clock pins by the
clock tree paths in their timing views and lands the top's own registers before the channels' DAC
registers; ``top_tree_stages`` (``flow/tegmine_awg/settings.tcl``, read by ``flow/tegmine_awg/9_cts.tcl``)
puts buffers in series at the head of the top's own subtree, the branch of the root below which no
channel lies, and so makes the top's registers later. One buffer raised the required time by 17.4 ps,
but the routed repair left ``dac_data[111]``'s lower segment without the buffer that the base layout had
given it (91 ps on that wire against 66 ps), and the worst bit came out where it was. Two buffers moved
the top's registers about 29 ps later and gave +17.3 ps in the flow's reading, but they move the whole
top, scan legs included, against the channels, and in shift mode the skew broke its limit:

==========================================  ============  ==============
Flat timing (``make flat-timing``)          base          wns-4
==========================================  ============  ==============
core_clk insertion / skew at SS             325.9 / 29.0  337.9 / 37.0
scan_clk skew in shift mode, SS / TT / FF   52.8 / 37.8   67.0 / 53.4
                                            / 28.9        / 45.5
hold in shift mode at FF                    +6.2          -8.0 (40 ends)
worst DAC output across the boundary, SS    +24.0         +16.9
==========================================  ============  ==============

The worst DAC output came out later in flat timing too (+16.9 ps against +24.0): flat timing takes the
mean over the registers of both levels, most of them the channels', so it hardly moved with the top's
registers. The gain in the top's reading came from moving the reference, not the path.

So the setting stays 0. What limited the three attempts is the north row's DAC route, about 255 um from
the north band to the south edge through three or four buffers, against a reference that the layout
tool's timer takes at its early arrival; the top's registers cannot land later without taking scan_clk's
shift-mode skew over 60 ps, since the channels' earliest registers do not move with them.
``make dac-reference`` ran on wns-4 as well, where the top's sign-off had not run: its first reading
(flow's extraction, +17.27 ps) matches the flow checks, and the second stopped with "no sign-off
parasitics", as a missing input should.

The fix: hold buffers at the channel's DAC pins
-----------------------------------------------

Flat timing of the release 1.3 layout shows where the time goes inside the channel on the worst path
(``dac_data[184]``, channel 5, at SS):

.. code-block:: text

   318.27 ^ g_channel[5].u_channel/u_dac_out.dac_data[24]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
   384.15 ^ g_channel[5].u_channel/u_dac_out.dac_data[24]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
   399.08 v g_channel[5].u_channel/_14323_/Y (INVx1_ASAP7_75t_R)
   439.82 v g_channel[5].u_channel/output1416/Y (BUFx4_ASAP7_75t_R)
   470.07 v g_channel[5].u_channel/hold2492/Y (BUFx2_ASAP7_75t_R)
   504.91 v g_channel[5].u_channel/hold2807/Y (BUFx2_ASAP7_75t_R)
   525.87 v dac_repeater_263/Y (BUFx12f_ASAP7_75t_SL)

Two hold buffers, 65 ps at SS, sit between the channel's output buffer and its pin. Alone, the channel's
DAC outputs have 61.6 ps of hold at FF (its sign-off parasitics, one corner loaded), because the channel's
flow held them to 35 ps more hold than the constraints ask (``dac_hold_margin``; the flow's own reading of
the same path is +26.6 ps against that margin). The margin dates from the first routed top, which had no
cell on the DAC buses and timed them against its own mean arrival, up to 30 ps after the channel's at FF.
Since the port buffers and repeaters came in, every DAC net at the top has three or four cells after the
channel's pin, and the top's DAC hold at FF no longer needs the channel's margin, while the top's DAC
setup, the binding path of the top, paid for it.

wns-5 sets the margin to 0, which leaves the constraints' own hold of 0 against the channel's mean arrival
(commit 6c743c9), and runs both levels from their floorplans, which stay as they were (``make tegmine_awg-12_final``):

=========================================  ============  ============
Figure                                     base          wns-5
=========================================  ============  ============
hold buffers in the channel                786           709
top DAC outputs, flow checks' reading      -4.8          +14.4
top, ``make dac-reference`` (flow's)       -5.2          +14.6
  against the mean arrival                 +0.8          +19.3
top setup, sign-off's slack check          +11.6         +34.9
top hold, sign-off's slack check           +4.8          +16.1
channel setup / hold, sign-off             +16.3 / +9.5  +22.7 / +9.0
flat: worst DAC output at SS               +24.0         +55.5
flat: setup at SS, core_clk                +9.8          +18.6
flat: hold at FF, functional / shift       +10.0 / +6.2  +9.7 / +9.7
flat: core_clk skew at SS                  29.0          36.0
flat: scan_clk skew, SS / TT / FF          52.8 / 37.8   53.8 / 45.9
                                           / 28.9        / 42.1
=========================================  ============  ============

The sign-off figures of wns-5 are ``signoff run --only placement,slack,routing --record`` on that build,
which wrote the record of commit a15317a. The flow checks pass at both levels with no row for the setup
reading. ``make signoff`` on these layouts from a clean checkout of commit 997e714 (run release-1.4-first) gave
SIGNOFF PASS at both levels, with the DAC outputs at +9.3 ps early with credit, +35.0 ps late and
+15.1 ps at the mean on sign-off's parasitics (``make dac-reference``), but the own IR check failed on
the top's VSS share; release 1.4 adds the change that mends it (``runs/ir_drop.rst``), and
``runs/release_1.4.rst`` gives its whole sign-off. The change costs the channel a different clock tree placement, which moved ``core_clk``
skew from 29 to 36 ps and ``scan_clk``'s shift-mode skew at TT and FF up by 8 and 13 ps, all within 60.
