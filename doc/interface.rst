======================
Tegmine-AWG interface
======================

Tegmine-AWG is seen from the chip through a register port (AXI4-Lite on the
forwarded ``cfg_clk_out``), a table-load port (AXI4-Stream on ``load_clk``),
the measurement bus from the readout discriminator and ``CHANNELS`` DAC
sample buses, all three of the latter on ``core_clk``. This document gives
everything that can be observed at these ports and at the ports of the
hardened channel ``awg_channel``. The descriptor and waveform formats and the
rules by which a channel plays its segments are given in *Data formats* and
*Sequence engine* of the Tegmine-AWG specification.

Cycles are counted in ``core_clk`` unless stated otherwise, and a count after
a handshake starts at the edge of that handshake. The engine cycle of a sample
is its DAC port cycle minus 6.

Top-level ports
===============

==================  ===  =============  ===========  ====================================
Port                Dir  Width          Clock        Function
==================  ===  =============  ===========  ====================================
``core_clk``        in   1                           core clock, 1.45 GHz
``load_clk``        in   1                           table-load clock, 1.0 GHz
``scan_clk``        in   1                           scan shift clock, 100 MHz
``cfg_clk_out``     out  1                           forwarded ``cfg_clk``, 725 MHz
``core_rst_n``      in   1              async        core domain reset
``cfg_rst_n``       in   1              async        register file reset
``load_rst_n``      in   1              async        table-load port reset
``s_axil_awaddr``   in   12             cfg_clk_out  write address
``s_axil_awvalid``  in   1              cfg_clk_out
``s_axil_awready``  out  1              cfg_clk_out
``s_axil_wdata``    in   32             cfg_clk_out  write data
``s_axil_wstrb``    in   4              cfg_clk_out  byte strobes
``s_axil_wvalid``   in   1              cfg_clk_out
``s_axil_wready``   out  1              cfg_clk_out
``s_axil_bresp``    out  2              cfg_clk_out  OKAY or SLVERR
``s_axil_bvalid``   out  1              cfg_clk_out
``s_axil_bready``   in   1              cfg_clk_out
``s_axil_araddr``   in   12             cfg_clk_out  read address
``s_axil_arvalid``  in   1              cfg_clk_out
``s_axil_arready``  out  1              cfg_clk_out
``s_axil_rdata``    out  32             cfg_clk_out  read data
``s_axil_rresp``    out  2              cfg_clk_out  OKAY or SLVERR
``s_axil_rvalid``   out  1              cfg_clk_out
``s_axil_rready``   in   1              cfg_clk_out
``s_axis_tdata``    in   64             load_clk     packet word
``s_axis_tvalid``   in   1              load_clk
``s_axis_tlast``    in   1              load_clk     last word of a packet
``s_axis_tready``   out  1              load_clk
``meas_valid``      in   1              core_clk     a result is on ``meas_result``
``meas_result``     in   32             core_clk     one result bit per qubit
``dac_valid``       out  CHANNELS       core_clk     bit k for channel k
``dac_data``        out  32 x CHANNELS  core_clk     channel k in bits 32k+31:32k
``test_mode``       in   1              static       1 selects ``scan_clk`` at the roots
``scan_en``         in   1              scan_clk     shift enable
``scan_in``         in   16             scan_clk     chain inputs
``scan_out``        out  16             scan_clk     chain outputs
==================  ===  =============  ===========  ====================================

All data and control outputs come from registers.

Port timing
-----------

The budgets below are given at the block's pins. Minimum input and output
delays are 0 ps. Inputs are driven by BUFx2_ASAP7_75t_R, outputs drive 5 fF,
and the DAC outputs 10 fF.

===============  ===================  ===========  ============
Ports            Reference            Input delay  Output delay
===============  ===================  ===========  ============
``meas_*``       ``core_clk``         275 ps
``dac_*``        ``core_clk``                      310 ps
``s_axil_*``     ``cfg_clk_out`` pin  690 ps       690 ps
``s_axis_*``     ``load_clk``         500 ps       500 ps
===============  ===================  ===========  ============

Channel ports
=============

``awg_channel`` is placed ``CHANNELS`` times without a parameter override.
All its ports are on ``core_clk``.

====================  ===  =====  =====  ===============================================
Port                  Dir  Width  Edge   Function
====================  ===  =====  =====  ===============================================
``core_clk``          in   1      north
``rst_n``             in   1      north  synchronous reset, active low, already
                                         synchronized and pipelined by the top
``ctl_start``         in   1      north  one-cycle start pulse
``ctl_stop``          in   1      north  one-cycle stop pulse
``ctl_start_ptr``     in   7      north  start descriptor, valid with ``ctl_start``
``sts_running``       out  1      north  channel running
``sts_error``         out  1      north  stopped on a bad descriptor
``cond_bit``          in   1      north  selected result bit
``cond_valid``        in   1      north  a result is on ``cond_bit``
``wr_valid``          in   1      north  one table write
``wr_mem``            in   1      north  0 waveform, 1 descriptor
``wr_addr``           in   10     north  word address, or descriptor index in 6:0
``wr_data``           in   64     north  word or descriptor
``wr_credit``         out  1      north  one write-queue entry retired
``wr_idle``           out  1      north  write queue and input register empty
``dac_valid``         out  1      south  sample valid
``dac_data``          out  32     south  Q in 31:16, I in 15:0
``test_mode``         in   1      north
``scan_en``           in   1      north
``scan_in``           in   16     west
``scan_out``          out  16     east   tied low in the RTL, stitched by the flow
====================  ===  =====  =====  ===============================================

Each input is captured by a register at the channel edge, and each output
comes from a register. A pulse on ``ctl_start`` or ``ctl_stop`` in cycle *s*
acts in engine cycle *s* + 1. ``cond_bit`` and ``cond_valid`` in cycle *m*
reach the engine in engine cycle *m* + 1. ``wr_credit`` is high for one cycle,
in the cycle after an entry retires, once per entry. The loader never has more
than eight writes outstanding to one channel. ``wr_idle`` is high when the
write queue is empty and no write is in the input register.

The DAC register is the channel's E7, and the top passes ``dac_valid`` and
``dac_data`` to its ports without a further register. The timing at the
channel's DAC ports is therefore the timing at the top's.

Register map
============

The register file is 32 bits wide with a 12-bit byte address. Address bits
1:0 are ignored. Bits not listed read 0 and ignore writes.

=============  ================  ==========  ===========  ==================================
Offset         Name              Access      Reset        Content
=============  ================  ==========  ===========  ==================================
0x000          ID                RO          0x54415701   identifier
0x004          CONFIG            RO          CHANNELS     7:0 ``CHANNELS``
0x010          CTRL              WO, reads   0            k start channel k,
                                 0                        16+k stop channel k
0x014          RUNNING           RO          0            k channel k running
0x018          PENDING           RO          0            k start of channel k held
0x01C          ERROR             RO          0            k channel k stopped on a bad
                                                          descriptor
0x020          LOAD_STATUS       RO, bit 8   0x00000007   see below
                                 W1C
0x100 + 16k    CH_START_PTR[k]   RW          0            6:0 start descriptor of channel k
0x104 + 16k    CH_COND_SEL[k]    RW          k            4:0 result bit of channel k
=============  ================  ==========  ===========  ==================================

Channel bit positions k cover 0 to ``CHANNELS`` − 1, and bits of higher k are
reserved. A read of RUNNING, PENDING or ERROR shows the core domain's state of
a cycle at most 4 core cycles before the edge at which the data is taken.

LOAD_STATUS holds these fields:

=====  =======================================================================
Bits   Field
=====  =======================================================================
0      write path empty: FIFO empty, decoder between packets, all credits
       home and all channels' ``wr_idle`` high
1      FIFO empty
2      decoder between packets
8      malformed packet seen, sticky, cleared by writing 1
31:16  completed good packets, wraps at 65536
=====  =======================================================================

The decoder records a malformed packet in the core cycle in which it takes
the word that makes the packet malformed (the header, or the data word whose
``tlast`` does not match the count). A read shows in bit 8 every malformed
packet recorded 4 or more core cycles before the edge at which the data is
taken, and no packet recorded later.

The FIFO and the decoder report empty and idle only while they are out of
reset. Bits 0 to 2 therefore read 0 while ``load_rst_n`` holds them in reset,
from 6 core_clk cycles after ``load_rst_n`` falls until it rises, and follow
the write path again a few core cycles after it rises.

AXI4-Lite behaviour
===================

The slave runs on ``cfg_clk``, and the master on ``cfg_clk_out``. All its
outputs are registered, because a budget of 690 ps on each side of a
1379.2 ps period leaves no time for a path from an input to an output.

* Writes. The slave takes the address and the data together. When no write is
  outstanding and ``awvalid`` and ``wvalid`` are both high at a rising edge,
  ``awready`` and ``wready`` are high together in the next cycle, for one
  cycle. The write takes effect at the first rising edge after that
  handshake, where ``bvalid`` rises. ``bvalid`` stays high until ``bready``. A
  new write is accepted only after the response handshake.
* Reads. When no read is outstanding and ``arvalid`` is high at a rising edge,
  ``arready`` is high in the next cycle, for one cycle. ``rvalid`` rises at the
  first rising edge after the handshake, with ``rdata`` and ``rresp``, and
  stays high until ``rready``. The data is the value that the register held
  just before that edge.
* One write and one read may be outstanding at the same time. A transfer is
  outstanding up to and including the edge of its response handshake.
* An unmapped address returns SLVERR (2'b10). A read returns 0 and a write
  changes nothing. The unmapped addresses are the offsets not in the map,
  including 0x108 + 16k and 0x10C + 16k, and the channel registers of k ≥
  ``CHANNELS``. All other accesses return OKAY.
* A write to a read-only register returns OKAY and changes nothing.
* ``wstrb`` applies per byte to CTRL, to the RW registers and to the W1C bit
  of LOAD_STATUS (byte 1). A byte whose strobe is 0 is not written.

Table load
==========

A table is loaded by a packet of 64-bit words on the AXI4-Stream port, a
header word followed by ``count`` data words, with ``tlast`` on the last data
word.

======  ============================================================
Bits    Header field
======  ============================================================
3:0     channel, 0 to ``CHANNELS`` − 1
7:4     reserved, 0
8       memory, 0 waveform, 1 descriptor
15:9    reserved, 0
25:16   start address, waveform word 0 to 1023 or descriptor 0 to 127
31:26   reserved, 0
42:32   count, 1 to 1024
63:43   reserved, 0
======  ============================================================

Data word i is written to word or descriptor start + i. A good packet
increments the packet count in LOAD_STATUS. Each malformed packet sets the
malformed flag and changes nothing else besides the writes given below.

=================================================  ===================  ========================
Case                                               Written              Packet ends
=================================================  ===================  ========================
bad header: channel ≥ ``CHANNELS``, count 0 or     nothing              at the next ``tlast``,
above 1024, start + count beyond the memory                             inclusive
(1024 words or 128 descriptors), any reserved
bit set
``tlast`` on the header                            nothing              at the header
``tlast`` before ``count`` data words              the words received   at that ``tlast``
no ``tlast`` on data word ``count``                the ``count`` words  at the next ``tlast``,
                                                                        inclusive
=================================================  ===================  ========================

The port accepts up to one word per ``load_clk`` cycle into a FIFO of 16 words
and deasserts ``tready`` when the FIFO is full. With no channel playing, the
port accepts a word in every ``load_clk`` cycle. The decoder reads up to one
word per core cycle and sends each data word to its channel, where it is
written when the bank or descriptor SRAM is free of playback reads. While
channels play, this wait has no bound. A packet cut by a reset is neither
counted nor flagged. Its words that the decoder had already sent are written.
A packet that ends while ``cfg_rst_n`` is asserted, or in the first 5 core
cycles after it rises, is neither counted nor flagged either.

Measurement port
================

``meas_valid`` high in cycle *n* means that ``meas_result`` carries a result
for all 32 bits in that cycle. ``meas_valid`` may be high in any number of
consecutive cycles. Channel k takes bit ``CH_COND_SEL[k]`` of each result.

A result at the port in cycle *n* reaches the engine in engine cycle *n* + 2,
and a wait cut-over on it gives the chosen segment's first sample at the DAC
port in cycle *n* + 8, within the limit of 10. The counting rule and the
exceptions are given in *Branch deadline* of the specification.

Each channel updates its held bit and fresh flag in each cycle, running or
not. A start clears the fresh flag. For a start whose first sample is at the
DAC port in cycle F, a result at the port in cycle F − 21 or earlier is no
longer fresh, and a result in F − 20 or later is fresh. The held bit keeps the
latest result in either case.

DAC ports
=========

``dac_valid[k]`` is high in each cycle in which channel k delivers a sample on
``dac_data[32k+31:32k]``, with Q in the upper 16 bits and I in the lower 16
bits. A playing channel delivers one sample per cycle for segments of 16
samples or more, at boundaries and cut-overs as well, taken or not.

Each half is sent in offset binary, as the RF DAC takes it. A sample value v
from the gain pipeline, a signed 16-bit number, is sent as v + 32768, so bit 15
of each half is the inverse of the sign bit and bits 14:0 are those of v.

==============  ===============
Sample value    Code on the bus
==============  ===============
−32768          0x0000
−1              0x7FFF
0               0x8000
+32767          0xFFFF
==============  ===============

Whenever ``dac_valid`` is low, including the idle cycles of a short pass and
the cycles of reset, ``dac_data`` is at mid-scale, 0x8000 in each half
(0x80008000 for a channel), because an all-zero word would drive the DAC to
full negative scale. Release 1.5 and earlier sent both halves in two's
complement and 0 while ``dac_valid`` was low.

The DAC register has no asynchronous reset. After ``core_rst_n`` falls,
``dac_valid`` falls and ``dac_data`` reaches mid-scale on the fourth
``core_clk`` edge, after the reset's two synchronizer stages and the spine
stage (on the fifth where the fall meets an edge), and both stay so until the
channel plays again. From power-up until that edge of the first reset, both
are unknown. In ``shift`` mode the DAC register is part of the scan chains, so
``dac_valid`` and ``dac_data`` carry chain data and the rule above does not
hold. With ``scan_en`` at 0 in test mode it holds as in ``func``.

Start, stop and status
======================

A CTRL write with start bit k set marks a start of channel k as pending
(PENDING bit k), merged with any start already pending. The start control
waits 4 core cycles after it sees the request and then releases all pending
starts in one cycle, as soon as the whole write path is empty (LOAD_STATUS bit
0). The release reaches the channels through pipelines of equal depth, so all
channels started by one write, or pending together, receive ``ctl_start`` in
the same core cycle and deliver their first samples in the same cycle. The
start pointer is the value of CH_START_PTR[k] when the CTRL write takes
effect. With the write path empty, the first sample is at the DAC port at most
48 core cycles after the write handshake of the CTRL write.

At the channel, ``ctl_start`` in cycle *s* gives the start segment's first
sample at the DAC port in cycle *s* + 20. ``sts_running`` is high from *s* + 2.
A start of a running channel restarts it from CH_START_PTR. The old sequence
ends as for a stop in cycle *s*, and ``dac_valid`` is low between its last
sample and the first sample of the new one.

A CTRL write with stop bit k set is released at once, without waiting for the
write path, and cancels a pending start of channel k. At the channel,
``ctl_stop`` in cycle *s* ends the sequence after the sample selected in
engine cycle *s*, which is at the DAC port in cycle *s* + 6. ``sts_running``
is low from *s* + 2. The last sample is at the DAC port at most 32 core cycles
after the write handshake of the CTRL write. A stop of a stopped channel has
no effect.

A channel also stops at the boundary of a code 3 segment, and when a bad
descriptor would become current (including a bad start descriptor, which then
plays nothing). If this happens in engine cycle *b*, ``sts_running`` is low
from *b* + 1, and for a bad descriptor ``sts_error`` is high from *b* + 1. It
is low again from *s* + 2 of the next start.

Conflicts
=========

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests that meet
     - Outcome
   * - A table write and a playback or prefetch read of one bank, or of the
       descriptor SRAM, in one cycle
     - The read wins. The write waits in the write queue and is written in a
       later free cycle. No write is lost.
   * - A table write to a descriptor or waveform word that a running channel
       is fetching or playing
     - The order is free. The channel uses either the old or the new value of
       each descriptor and of each waveform word, never a mix within one
       64-bit word. Words already in a buffer keep the old value. A defined
       result needs stop, load, start.
   * - An AXI4-Lite read and write of one register handshaking in the same
       cycle
     - The read returns the value before the write.
   * - Start and stop bits of one channel in one CTRL write
     - Stop wins. The channel stops if it was running, and the start bit is
       ignored.
   * - A stop while a start of the same channel is pending
     - The pending start is cancelled and PENDING bit k clears.
   * - ``ctl_start`` and ``ctl_stop`` at a channel port in the same cycle
     - Stop wins.
   * - A start while a table load is in flight
     - The start stays pending until the whole write path is empty. A
       packet whose header handshake completed before the write handshake of
       the CTRL write is fully written before the start acts. For a packet
       whose header comes later the order is free.
   * - A start of several channels in one CTRL write, or starts pending
       together
     - All start in the same core cycle, and their first samples are at the
       DAC ports in the same cycle.
   * - A start of a running channel
     - Restart from CH_START_PTR, as given in *Start, stop and status*.
   * - A result that reaches the engine in the cycle of a code 1 or 2
       boundary
     - The boundary uses the new result, not the held bit, and the result is
       no longer fresh. A result one cycle later stays fresh.
   * - Several results while a wait segment is held by the
       *b*\ :sub:`Y` + 16 bound
     - The latest decides the successor.
   * - A write of CH_START_PTR[k] while a start of channel k is pending
     - A write whose handshake precedes that of the CTRL write is used. A
       later write is used only by a later start.
   * - A write of CH_COND_SEL[k] while channel k is running
     - Results at the port from 4 core cycles after the write handshake on
       use the new selection. For earlier results the order is free.
   * - A malformed packet and a write of 1 to LOAD_STATUS bit 8
     - A packet recorded in the core cycle before the edge of the write
       handshake, or in a later cycle, leaves the flag set. One recorded
       earlier is cleared by the write.

Resets
======

Each reset is asserted asynchronously at its port and acts in each domain it
reaches on one edge of that domain's clock. The SRAM contents are kept
through all resets.

.. list-table::
   :header-rows: 1
   :widths: 14 40 28 18

   * - Reset
     - Clears
     - Keeps
     - Minimum length
   * - ``core_rst_n``
     - all channels (stopped, ``sts_running``, ``sts_error``, held bit and
       fresh flag at 0), pending starts, the condition unit, the decoder, both
       sides of the FIFO, the write bus and the credits. ``cfg_clk`` and
       ``cfg_clk_out`` stop low while it is asserted.
     - the register file and its contents, the in-packet flag
     - 12 core_clk cycles (8.3 ns, which covers 8 load_clk cycles)
   * - ``cfg_rst_n``
     - the register file (CH_START_PTR, CH_COND_SEL, the LOAD_STATUS flag and
       count) and the response of any AXI4-Lite transfer in progress. A write
       whose handshake came before ``cfg_rst_n`` fell still takes effect.
     - the channels, which play on, pending starts, the loader
     - 4 cfg_clk cycles (8 core_clk cycles), with ``core_rst_n`` high
   * - ``load_rst_n``
     - the AXI4-Stream port and in-packet flag, both sides of the FIFO and the
       decoder
     - the channels, the credits and the write bus. Words already sent to
       a channel are written.
     - 8 load_clk cycles (8 ns, which covers 11 core_clk cycles)

When ``cfg_rst_n`` is asserted together with ``core_rst_n``, it must stay low
for at least 8 core_clk cycles after ``core_rst_n`` rises, because
``cfg_clk`` runs only once the core domain is out of reset.

After ``core_rst_n`` falls, ``cfg_clk_out`` has at most one more rising edge,
on the first or second ``core_clk`` edge, and after it rises the first rising
edge of ``cfg_clk_out`` is on the third ``core_clk`` edge. A CTRL write whose
handshake comes after ``core_rst_n`` falls acts after the reset. One whose
handshake came before is cleared with the pending starts.

No port accepts a transfer while the logic behind it is in reset.
``s_axis_tready`` is low until both sides of the FIFO are out of reset. The
AXI4-Lite ready and valid outputs are low while the register file is in reset,
and they do not toggle while ``cfg_clk`` is stopped. The loader sends no
write to a channel while its credits are being set up. ``dac_valid`` is low
and ``dac_data`` at mid-scale while the core domain is in reset. A transfer offered in
the first cycle after a reset rises is held off and then accepted once, and
each port accepts again within 16 cycles of its own clock after the last
reset that reaches it has risen.

The in-packet flag is set by an accepted word without ``tlast`` and cleared by
an accepted ``tlast`` or by ``load_rst_n``. After ``core_rst_n`` alone, while
the flag is set, the port accepts and drops words up to and including the
next ``tlast``, and the following word is a header. A complete packet sent
after ``core_rst_n`` into an idle stream is loaded normally. After
``load_rst_n`` the next accepted word is a header.

Modes
=====

================  =============  ===========  ======================================
Mode              ``test_mode``  ``scan_en``  Behaviour
================  =============  ===========  ======================================
``func``          0              0            normal operation, all functional clocks
``shift``         1              timed        all registers on ``scan_clk``, chain
                                              k from ``scan_in[k]`` to
                                              ``scan_out[k]``, shifted while
                                              ``scan_en`` is 1 and loading
                                              their functional values while
                                              it is 0
================  =============  ===========  ======================================

``test_mode`` is static and is held at 0 in functional use. Timing is closed
in both modes.

While ``test_mode`` is 1, every clock root takes ``scan_clk``, and
``core_clk`` and ``load_clk`` have no effect, whether they are held low, held
high or running. The divider is bypassed, so ``cfg_clk`` and ``cfg_clk_out``
run at the rate of ``scan_clk`` and do not stop while ``core_rst_n`` is
asserted. With ``scan_en`` at 0 the block therefore works as in ``func`` with
``scan_clk`` as its only clock. Resets, table loads, register accesses and
playback follow the rules of the sections above, with every cycle count taken
in ``scan_clk`` cycles, and each reset is held for at least 12 ``scan_clk``
cycles. LOAD_STATUS bit 8 then shows a malformed packet recorded 3 or more
``scan_clk`` cycles before the edge at which the data is taken. In test mode,
CTRL is not written while ``core_rst_n`` is asserted.

``test_mode`` changes only while ``scan_clk``, ``core_clk`` and ``load_clk``
are low. The block returns to ``func`` with all three resets asserted from at
least 12 ``scan_clk`` cycles before ``test_mode`` falls, and released as
*Resets* requires once the functional clocks run. The core reset then holds
the divider low, so the change gives the cfg domain no clock edge.
