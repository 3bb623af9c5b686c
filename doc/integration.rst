==============================
Tegmine-AWG integration notes
==============================

Tegmine-AWG is a hard block of the qubit control ASIC, which carries four of
them for 32 qubit drive lines. Each block drives ``CHANNELS`` RF DACs (8 in the
delivered views), takes the measurement bus of the readout discriminator in
its north-east notch, and is controlled by the host over AXI4-Lite and loaded
over AXI4-Stream. These notes give what the chip must supply and respect. The
ports, registers and their behaviour are specified in *Tegmine-AWG
interface*, and the floorplan, clocking and power grid in the Tegmine-AWG
specification.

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
because every functional register has a synchronous reset. The insertion delay
inside the block is at most 380 ps for ``core_clk`` and ``load_clk`` and
450 ps for the divided clock, with at most 60 ps of skew per domain. The
Liberty views carry these latencies, and the chip's tree is balanced against
them at the block's pins.

The DAC receives ``core_clk`` from the same PLL. The DAC buses are timed
against ``core_clk`` at the block's pin, and the chip's clock path to the DAC
must match the path to the block's ``core_clk`` pin.

AXI4-Lite and cfg_clk_out
=========================

The AXI4-Lite master must be clocked by ``cfg_clk_out``, or by a copy of it
with the same phase at the block's boundary. The block takes
``cfg_clk_out`` from a leaf of its cfg tree that arrives with the AXI4-Lite
port registers, so that no input needs hold padding. The port budgets count
from the rising edge of ``cfg_clk_out`` at its pin.

* The master's outputs must reach the block's pins no later than 690 ps after
  the edge and must not change before it.
* The block's outputs settle no later than 689.2 ps after the edge (1379.2 ps
  less the 690 ps budget) and do not change before it.

``cfg_clk_out`` stops low while ``core_rst_n`` is asserted. A master on this
clock freezes with it and resumes when it restarts. A transfer in progress is
not lost, because the register file is not reset by ``core_rst_n``. The
master should be reset together with ``cfg_rst_n``, which abandons any
transfer in progress.

Resets
======

The three resets are active low and may be asserted asynchronously. Each
domain can be reset alone, with the effects given in *Resets* of the
interface specification. At power-up all three are asserted with the clocks
running and released after their minimum lengths:

* ``core_rst_n`` at least 12 core_clk cycles,
* ``load_rst_n`` at least 8 load_clk cycles,
* ``cfg_rst_n`` at least 8 core_clk cycles after ``core_rst_n`` rises.

The last rule applies whenever ``cfg_rst_n`` is asserted together with
``core_rst_n``, because ``cfg_clk`` and ``cfg_clk_out`` do not run while the
core domain is in reset.

Measurement bus
===============

The 33 measurement pins (``meas_valid`` and ``meas_result[31:0]``) are on the
two inner edges of the notch, and the condition unit sits at its corner. The
bus is timed against ``core_clk`` with an input delay of at most 275 ps and at
least 0 ps at the pins.

Every cycle in which ``meas_valid`` is high must carry a result for all 32
bits. Each channel treats every such cycle as a new result for the bit it
selects. A waiting channel cuts over on the next ``meas_valid`` whatever
qubit was measured. A sequence must therefore enter a wait segment only when
the next ``meas_valid`` will carry the result of its qubit, or the
discriminator must repeat the last result of the qubits it did not measure.

A result at the port reaches the chosen segment's first sample at the DAC
port 8 cycles later, against the limit of 10. A wait segment entered by a
cut-over less than 16 cycles after its predecessor became current cuts over
no earlier than 16 cycles after that predecessor. Sequences that need the
deadline on consecutive waits must keep them 16 cycles apart.

Table loads and starts
======================

A table is loaded with one AXI4-Stream packet per contiguous range of words
or descriptors. Before writing a start to CTRL, the host must have seen the
handshake of the packet's ``tlast``. The block then holds the start until the
whole write path is empty, so the new table always plays. The host can follow
this in PENDING and LOAD_STATUS. Channels that must start in the same cycle
are started by one CTRL write, or by writes that are all pending together.

A packet that never sends ``tlast`` keeps the decoder inside the packet and so
holds every start. A stop still acts at once. Tables of a running channel
can be rewritten, but the order of the writes against playback is free. A
defined change needs stop, load, start.

DAC buses
=========

The DAC buses leave on the south edge in channel order, channel 0 at the west.
Bus k consists of ``dac_valid[k]`` and ``dac_data[32k+31:32k]``, with Q in the
upper 16 bits and I in the lower 16 bits, both signed two's complement, and
its 33 pins lie below channel k. Each bus comes straight from the channel's
output register. The outputs settle no later than 379.6 ps after the
``core_clk`` edge at the pin (689.6 ps less the 310 ps budget) and do not
change before it, into a load of 10 fF per pin. ``dac_data`` is 0 whenever
``dac_valid`` is low.

Scan and test
=============

``test_mode`` is static. It is 0 in functional use, and 1 selects ``scan_clk``
at every clock root of the block and bypasses the divider. With ``test_mode``
at 1 and ``scan_en`` at 1, the 16 chains shift from ``scan_in[k]`` on the west
edge to ``scan_out[k]`` on the east edge at up to 100 MHz. ``scan_en`` is
timed against ``scan_clk`` like the scan inputs. The chains are balanced
within 10% and contain lockup latches at every change of clock domain and at
each channel's exit. Shift is the only timed test mode. Every clock gate is
open while ``scan_en`` is 1.

Power
=====

The block has one supply pair, VDD and VSS. It is fed from bump pads on a
50 um grid, with one VDD and one VSS pad of 16 um in each 50 x 50 um cell over
the block. The block's M9 straps run under the pads, and the points under
each pad are the sources of its IR analysis. The chip's bump grid must keep
that alignment. The block uses M1 to M7 for signals and M1 to M9 for its
grid, and the notch is free of both.

The static IR limit of 3% per rail is measured from the pads. The block shares
it as 2% in the top level and 1% in the channels. The package and bump
drop are not part of it. The analysis takes 1.5 mW for each 256x64 SRAM,
0.8 mW for each 128x64 SRAM and the logic at the activity of a sustained
play workload.

Hand-off views
==============

Make builds every view from a clean checkout (target ``handoff``, into
``build/tegmine_awg/handoff/``).

=========  ===========================================================
View       Content
=========  ===========================================================
GDS        full layout, SRAM and standard-cell layouts merged
LEF        abstract with pins, obstructions and supply pins
Liberty    one per corner, SS (0.63 V, 100 C), TT and FF
Netlist    gate-level Verilog, scan chains stitched
SPEF       parasitics of the routed block, one per corner
SDC        one per mode, ``func`` and ``shift``
=========  ===========================================================

The SRAM views of the kit are typical-only. Any figure that depends on SRAM
timing at SS or FF, in the Liberty views as elsewhere, is an estimate.
Whether the delivered views are signed off is stated in the project README.
