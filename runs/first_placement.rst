First placement of both levels
==============================

The first synthesis of the channel gave 20,314 logic cells and 4,567 registers. Before the placement
setup repair its worst paths were all in the sequence engine's sample select, from the buffer load
registers to ``sample_data`` (about 15 levels behind a wide OR with a fanout of 19 and select nets of
144), at -29.7 ps. After one setup repair at a 10 ps margin the channel met timing at +36.2 ps. The final
channel RTL, which moves the buffer's words into the stream queue one cycle after the boundary, came to
13,683 logic cells and 4,674 registers and placed at +23.2 ps.

At the top, the first placement missed by 346 ps on ``scan_out``, from the last channel's exit lockup
latch, which opens on the falling edge. In func mode the scan outputs carry nothing that is read, so their
setup budget was set to zero there, and the hops into the channels' scan inputs were made false for setup
in func mode, since scan_en holds the flops' scan muxes on their functional inputs. The stage scripts did
not rerun on that SDC change, because the timing stages did not hash the SDC; they do now. After both
changes the top met at +4.0 ps with four channels.

The cell counts then set ``CHANNELS`` to 6 (87,280 cells over both levels). At six channels the top placed
at -0.3 ps (TNS -31.2 ps), with the worst endpoints at the channels' ``cond_bit`` inputs, the longest wires
from the condition unit at the notch corner.

=======================  ==============  ==============
Figure                   Before          After
=======================  ==============  ==============
top WNS, 4 channels      -346.0 ps       +4.0 ps
channel WNS              -29.7 ps        +23.2 ps
=======================  ==============  ==============

The early sign-off then asked for a driving cell on the clock ports too. With BUFx2 driving core_clk and
load_clk the top placed at -82.1 ps (TNS -283.1 ps), again at the channels' ``cond_bit``. That path, from
the measurement register at the notch corner through the 32:1 select to the farthest channels, needs a
register in the spine band or a condition unit nearer the row middle; it is open.

The trial clock tree with the stock builder reached the channel pins 533 to 627 ps after the core_clk port
at six channels, against 220 ps. The builder strung about a dozen levels of buffers after the clock mux and
balanced against the deepest top flops. The planned trunk to the row middle was not built. Hold, routing
and the shift mode's layout timing were not run.

Condition select fenced with its multiplexer
--------------------------------------------

The -82.1 ps path ran from ``u_cond_unit.g_select[5].select_index[0]`` through the 32:1 multiplexer to
``g_channel[5].u_channel/cond_bit``. The select registers were fenced above channel 5 (x = 444 um), but
the multiplexer cells carry no register names, so the placer left them at x = 245 um, half way to the
measurement register at the notch. The select path crossed 200 um of the row twice.

Global placement now also puts into each channel's spine fence the combinational fan-in of that
channel's ``cond_bit`` and ``cond_valid`` pins, traced back to registers. The worst path is then the
measurement register at the notch to channel 5's ``cond_bit``, which carries the row-long wire once.

=====================  ===========  ===========
Run                    WNS (ps)     TNS (ps)
=====================  ===========  ===========
top-6ch-driver         -82.1        -283.1
top-6ch-cone-fence     -4.0         -4.0
=====================  ===========  ===========
