==========================
Tegmine-AWG specification
==========================

Tegmine-AWG is the sequence-table waveform player of the qubit control ASIC.
It drives ``CHANNELS`` RF DAC sample buses with one complex 16-bit sample per
``core_clk`` cycle at 1.45 GHz. Each channel follows a linked list of segment
descriptors, reads the segment's envelope from its own waveform memory, scales
it by the segment's complex gain and registers it at the DAC port. A
conditional segment chooses its successor from a mid-circuit measurement
result of the readout discriminator next to the block. The host loads the
tables over a 64-bit AXI4-Stream port and starts and stops channels through
32-bit AXI4-Lite registers. The design is built in ASAP7 with full scan and
clock gating.

The block has two levels. The channel ``awg_channel`` is hardened once and
placed ``CHANNELS`` times (8 planned, 4 to 9 accepted) by the top level
``tegmine_awg``, which holds the units shared by all channels. The ports,
registers and port timing are specified in *Tegmine-AWG interface*, and the
chip-level requirements in *Tegmine-AWG integration notes*.

Units and their clocks
======================

.. list-table::
   :header-rows: 1
   :widths: 22 10 14 54

   * - Unit
     - Level
     - Clock
     - Function
   * - Sequence engine
     - channel
     - core_clk
     - walks the descriptors, prefetches successors, binds the branch,
       streams the samples
   * - Waveform memory
     - channel
     - core_clk
     - four interleaved ``sram_256x64`` banks, 1,024 words, 2,048 samples
   * - Descriptor memory
     - channel
     - core_clk
     - one ``sram_128x64``, 128 descriptors
   * - Write queue
     - channel
     - core_clk
     - eight table writes waiting for a free bank or descriptor SRAM
   * - Gain pipeline
     - channel
     - core_clk
     - complex multiply, round and saturate
   * - DAC register
     - channel
     - core_clk
     - 33-bit output register at the channel's south edge, whose two sign
       bits leave inverted (offset binary)
   * - Condition unit
     - top
     - core_clk
     - registers the measurement bus and selects each channel's condition bit
   * - Table loader
     - top
     - load_clk, core_clk
     - AXI4-Stream slave, asynchronous FIFO, packet decoder, credit-based
       write bus to the channels
   * - Start control
     - top
     - core_clk
     - holds starts until the write path is empty and releases them together
   * - Register file
     - top
     - cfg_clk
     - AXI4-Lite slave, control, status and per-channel settings
   * - Clock and reset unit
     - top
     - all
     - clock divider, scan clock muxes, reset synchronizers

SRAMs, clock gates, clock muxes, the divider and the synchronizers are
instantiated only through the wrappers ``sram_256x64``, ``sram_128x64``,
``clock_gate``, ``clock_mux``, ``clock_div2``, ``sync_2ff`` and
``reset_sync``. Each SRAM input is driven by a register at the macro, and
each read is captured by a register at the macro.

Data formats
============

Descriptor
----------

A descriptor is one 64-bit word of the descriptor memory.

======  ==================================================
Bits    Field
======  ==================================================
9:0     waveform start, word address
20:10   length in words, 1 to 1024 (0 is a bad descriptor, 1025 to 2047
        are not allowed)
32:21   gain I, signed 1.11
44:33   gain Q, signed 1.11
51:45   next pointer
58:52   taken pointer
61:59   code
63:62   reserved, ignored
======  ==================================================

Word addresses wrap modulo 1024, and a segment may run past word 1023 into
word 0.

Branch codes
------------

====  ===========  =====================================================
Code  Name         Successor
====  ===========  =====================================================
0     next         next pointer, at the end of the pass
1     if set       taken pointer when the result bit is 1, else next
2     if clear     taken pointer when the result bit is 0, else next
3     stop         none, the channel stops after the pass
4     wait         replays until a result is valid, then cuts over to
                   taken when the bit is 1 and to next when it is 0
5-7   bad          the channel stops with an error
====  ===========  =====================================================

A descriptor of length 0 is bad whatever its code.

Waveform word and sample
------------------------

A waveform word holds two samples. The earlier sample is in bits 31:0 and the
later one in bits 63:32. In each sample the I part is in the low 16 bits and
the Q part in the high 16 bits, both signed. Word address bits 1:0 select the
bank and bits 9:2 the row, so consecutive words fall in consecutive banks and
any four consecutive words occupy all four banks once. The DAC sample has the
same layout, Q in bits 31:16 and I in bits 15:0.

Gain
----

With envelope (ei, eq) and gain (gi, gq), the pipeline computes
I = ei·gi − eq·gq and Q = ei·gq + eq·gi at full precision (29 bits), adds
2\ :sup:`10`, shifts right arithmetically by 11 and saturates each part to
[−32768, 32767]. The multiply takes three stages (E3 to E5) and round and
saturate one (E6).

Sequence engine
===============

Engine cycles
-------------

The engine selects one sample per cycle into the sample register E2. An
engine cycle *e* is the cycle in which the engine selects the sample that E2
captures at the end of *e*, and that sample is at the DAC port in cycle
*e* + 6. All rules below are stated in engine cycles.

Segment passes
--------------

A pass of a segment of L words lasts P = max(2L, 16) cycles. It plays the 2L
samples in order, one per cycle, followed by P − 2L idle cycles in which the
DAC port shows ``dac_valid`` low and ``dac_data`` at mid-scale. Segments of 8 words (16
samples) or more therefore play without an idle cycle, taken or not.

A segment becomes current in engine cycle *b* when its first sample (or its
first idle cycle, or its cut-over) falls in *b*. Codes 0 to 3 play one pass.
Their boundary is the cycle after the pass, in which the successor becomes
current and its first sample is selected. At a code 3 boundary the channel
stops instead. A code 4 segment replays its pass until it cuts over.

A bad descriptor that would become current is not played. The channel stops
in that cycle and raises ``sts_error``, which stays set until the next start.
A bad descriptor that is only prefetched and not chosen has no effect.

Result state
------------

Each channel keeps a held bit and a fresh flag, both 0 after reset. In engine
cycle *e* the condition inputs give ``cond_valid``\ (*e*) and
``cond_bit``\ (*e*), and

* valid(*e*) = ``cond_valid``\ (*e*) or fresh(*e*),
* bit(*e*) = ``cond_bit``\ (*e*) when ``cond_valid``\ (*e*), else held(*e*),
* held(*e* + 1) = bit(*e*),
* fresh(*e* + 1) = 0 when the engine uses the result in *e*, else
  valid(*e*).

The result is used by a code 1 or 2 boundary and by a wait cut-over. A code 1
or 2 boundary branches on bit(*b*) even when valid(*b*) is 0, in which case
the held bit decides, and it clears the fresh flag in either case. A result
newer than the one used stays fresh. A start clears the fresh flag. No
result whose ``cond_valid`` reached the engine in the start cycle or earlier
is fresh afterwards. The held bit is kept.

Wait segments
-------------

A wait segment X cuts over in the first engine cycle *t* with valid(*t*) and

    *t* ≥ max(*b*\ :sub:`X`, *b*\ :sub:`Y` + 16)

where *b*\ :sub:`X` is the cycle in which X became current and
*b*\ :sub:`Y` the cycle in which its predecessor Y became current. The
chosen successor (taken when bit(*t*) is 1, next when 0) becomes current in
*t* and its first sample is selected in *t*. The cut may fall on any sample
or idle cycle of any pass. When *t* = *b*\ :sub:`X` the wait segment plays
no sample at all, and the successor follows its predecessor directly. For a
start segment S, *b*\ :sub:`Y` is taken as *b*\ :sub:`S` − 16.

Because a pass lasts at least 16 cycles, the second bound matters only when
the predecessor is itself a wait segment that cut over less than 16 cycles
after it became current. The reason for it is shown in schedule (b) below.

Streaming and prefetch
======================

Buffers and queues
------------------

A channel consumes half a word per cycle, and the four banks can serve four
reads per cycle. Streaming takes one eighth of the read bandwidth. The
rest serves the prefetch. The engine keeps six successor buffers, each
holding one descriptor and the first four words (eight samples) of its
segment:

* N and T, the next and taken successors of the current segment,
* NN and NT, the successors of N when N is a wait segment,
* TN and TT, the successors of T when T is a wait segment.

The second level exists because a wait segment can cut over in the cycle it
becomes current, so its successors must already be buffered by then. A code 0
segment fetches only N, and a code 3 segment fetches nothing.

An eight-word stream queue sits in front of E2. When a segment becomes
current, by a boundary or a cut-over, its four buffered words move into the
stream queue in one cycle, the rest of the old segment's words are dropped,
and the buffers are renamed. A second-level buffer of the chosen successor
becomes first level, and the other buffers are freed. The stream then reads
the remaining words of the segment from the banks, up to eight words ahead of
play. While four or more of its words are queued or in flight it yields a
contested bank to a prefetch read, and below four its read always wins, so
word *w* of a pass starting in *p* is read in *p* + 2\ *w* − 8 at the latest.
The schedules below place each stream read in that latest cycle, although it
goes out earlier where its bank is free. Replays of a wait segment re-read all
of their words from the banks, except that a wait segment of four words or
fewer replays from the queue. A table write never updates a buffer or the
stream queue.

Read pipeline
-------------

The SRAM inputs and outputs are registered at the macro. A read decided in
cycle *k* loads the address register at the end of *k*, is sampled by the
macro at the end of *k* + 1 and captured at the end of *k* + 2, and the data
is usable in cycle *k* + 3. The capture register loads only in cycles that
carry a read, because the SRAM models give an unknown output when ``ce_in``
is low. A write decided in *k* reaches the macro at the end of *k* + 1 in the
same way.

Arbitration
-----------

Each bank and the descriptor SRAM serve one access per cycle. A stream read
that must go out (fewer than four words queued or in flight) always wins, and
an earlier one yields to a prefetch read of the same bank. Prefetch reads come
in buffer order N, T, NN, NT, TN, TT, and a read that loses waits for the next
free cycle of its bank. A buffer's descriptor read is decided as soon as its
pointer is known, and its four word reads, one per bank, as soon as its
descriptor is usable. Table writes take only cycles that are left free (see
*Table writes* below).

Schedule (a), conditional segment with two wait successors
----------------------------------------------------------

Segment C (code 1, start word 0x010, 8 words) becomes current in cycle 0. Its
successors N and T are both wait segments, and all six buffers must be filled
before its boundary in cycle 16. The stream reads C's words 4 to 7
(``s4``-``s7``) in cycles 0, 2, 4 and 6. A write to bank 3 reaches the head of
the write queue in cycle 6. A name in a bank column is a word read for that
buffer, and a name in parentheses is a read that lost the bank and follows in
a later cycle.

=====  ==========  =========  =========  =========  ==========  ========================
Cycle  Descriptor  Bank 0     Bank 1     Bank 2     Bank 3      Ready (usable)
=====  ==========  =========  =========  =========  ==========  ========================
0      N           s4                                           C words 0-3 in queue
1      T
2                             s5
3      NN          N          N          N          N           N descriptor
4      NT          T          T          s6 (T)     T           T descriptor
5      TN                                T
6      TT          NN         NN         NN         s7 (NN)     N, NN descriptor
7                  NT         NT         NT         NN (NT)     NT descriptor
8                  TN         TN         TN         NT (TN)     T, TN descriptor
9                  TT         TT         TT         TN (TT)     TT descriptor
10                                                  TT          NN
11                                                  write       NT
12                                                              TN
13                                                              TT
16                                                              boundary
=====  ==========  =========  =========  =========  ==========  ========================

The bank 3 write waits
from cycle 6 to cycle 11, because bank 3 carries a stream or prefetch read in
each of cycles 6 to 10. The last buffer is ready in cycle 13, three cycles
before the boundary. In cycle 16, bit(16) selects N or T, the chosen buffer's
words enter the stream queue and the stream reads its word 4. If the chosen
wait segment finds a valid result in cycle 16 it cuts over at once (16 ≥
*b*\ :sub:`C` + 16), and its successor, which is already buffered, supplies
the sample of cycle 16.

The RTL must have all six buffers ready within 16 cycles of the current
segment becoming current, for any alignment of the stream against the
prefetch. This is the figure that fixes the minimum pass of 16 cycles.

Schedule (b), consecutive wait segments
---------------------------------------

Wait segment Y becomes current in cycle 0 with a fresh result, and its
predecessor became current 16 or more cycles earlier, so Y cuts over at once.
Its chosen successor X (code 4, start word 0x040, 8 words) becomes current in
the same cycle, with *b*\ :sub:`X` = *b*\ :sub:`Y` = 0. X's own successors were
second-level fetches of Y, which could only start in cycle 0, and X's
second level was not fetched at all. Both successors of X are wait segments
here. X replays from cycle 16, and its stream also re-reads words 0 to 3
(``s0``-``s3``) in cycles 8 to 14.

=====  ==========  =========  =========  =========  ==========  ========================
Cycle  Descriptor  Bank 0     Bank 1     Bank 2     Bank 3      Ready (usable)
=====  ==========  =========  =========  =========  ==========  ========================
0      XN          s4                                           X words 0-3 in queue
1      XT
2                             s5
3      XNN         XN         XN         XN         XN          XN descriptor
4      XNT         XT         XT         s6 (XT)    XT          XT descriptor
5      XTN                               XT
6      XTT         XNN        XNN        XNN        s7 (XNN)    XN, XNN descriptor
7                  XNT        XNT        XNT        XNN (XNT)   XNT descriptor
8                  s0 (XTN)   XTN        XTN        XNT (XTN)   XT, XTN descriptor
9                  XTN        XTT        XTT        XTN (XTT)   XTT descriptor
10                 XTT        s1                    XTT         XNN
11                                                              XNT
12                                       s2                     XTN
13                                                              XTT
14                                                  s3
16                                                              earliest cut-over of X
=====  ==========  =========  =========  =========  ==========  ========================

Suppose a result reaches the engine in cycle 5. Without the second bound, X
would cut over in cycle 5 to XN or XT, whose words are usable only from cycle
6 or 8. Even with those ready, the chosen successor (a wait segment) could cut
over at once, and its own successors are ready only in cycles 10 to 13. With
the bound, the fresh result is held and X cuts over in cycle 16, when all
buffers are ready, and the sample of the chosen successor is at the DAC port in
cycle 22. A result reaching the engine from cycle 16 on cuts over in the cycle
it arrives, with the usual latency. The bound reuses the figure of 16 cycles
from schedule (a), and one number covers both the minimum pass and the
consecutive-wait case.

Schedule (c), start
-------------------

``ctl_start`` is high at the channel port in cycle *s*, with the start pointer
on ``ctl_start_ptr``. The channel input register takes it at the end of *s*,
so the engine acts in *s* + 1. If the channel was playing, its last sample is
the one selected in *s*.

========  ==========================================  ===================
Cycle     Reads decided                               Ready (usable)
========  ==========================================  ===================
s + 1     descriptor of S (start pointer)
s + 4     words 0-3 of S (four banks), descriptor N   S descriptor
s + 5     descriptor T
s + 7     words of N, descriptor NN if N waits        S words, N descriptor
s + 8     words of T, descriptor NT if N waits        T descriptor
s + 10                                                N
s + 11                                                T
s + 14    stream word 4 of S                          S becomes current
========  ==========================================  ===================

The first sample of S is selected in *s* + 14 and is at the DAC port in
*s* + 20. No stream competes for the banks during a start. The schedule
therefore does not depend on the tables, and the level-one buffers are ready three
cycles before S becomes current. A start segment that is a wait segment may
cut over at once, because *b*\ :sub:`Y` = *b*\ :sub:`S` − 16. The
second-level fetches continue after *s* + 8 and are ready within 16 cycles of
*s* + 14, as the rules need.

Short segments
--------------

A pass is never shorter than 16 cycles, because schedule (a) needs up to 13
cycles after a segment becomes current before all six buffers are usable.
Shorter segments play their samples and then idle.

=========  =======  ============
L (words)  Samples  Idle cycles
=========  =======  ============
1          2        14
2          4        12
4          8        8
7          14       2
8 or more  2L       0
=========  =======  ============

A buffer of a segment shorter than four words holds only its L words.

Table writes
------------

The loader sends each write to one channel over the write bus, and the channel
holds it in an eight-entry write queue. The queue retires its entries in order
of arrival, at most one per cycle. The head entry retires in the first cycle
in which its target (the bank given by address bits 1:0, or the descriptor
SRAM) carries no stream or prefetch read, and ``wr_credit`` is pulsed for it.
The loader holds eight credits per channel, which covers a credit round trip
of about ten cycles at the full load rate. A write is therefore delayed by
playback but never lost.

Branch deadline
===============

The branch is bound as late as possible, in the select in front of E2. The
path from the measurement port to the DAC port holds eight registers.

====  ===============================================  ==================
Edge  Register                                         Place
====  ===============================================  ==================
E0    measurement register, 33 bits                    condition unit
E1    channel input register of ``cond_bit`` and       channel north edge
      ``cond_valid`` (after the 32:1 select)
E2    sample register, successor chosen                channel
E3    multiply, first stage                            channel
E4    multiply, second stage                           channel
E5    multiply, third stage                            channel
E6    round and saturate                               channel
E7    DAC output register                              channel south edge
====  ===============================================  ==================

A result at the measurement port in cycle *n* is captured by E0 at the end of
*n* and by E1 at the end of *n* + 1, so it is visible to the engine in engine
cycle *n* + 2. A wait segment that cuts over on it selects the chosen
successor's first sample in *n* + 2, and that sample is at the DAC port in
*n* + 8. The latency is 8 against the limit of 10, and two registers can be
added later, on the measurement fanout or in the gain pipeline, without a
change to the rules.

The latency is counted from the port cycle in which ``meas_valid`` is high
with the result to the port cycle in which ``dac_valid`` is high with the
chosen segment's first sample. The testbench asserts, for each wait cut-over,
that this first sample appears in DAC cycle

    max(*n* + 8, *b*\ :sub:`X` + 6, *b*\ :sub:`Y` + 22)

where *n* is the port cycle of the earliest result that is still fresh when X
becomes current or that arrives while X is current. The
latency is 8 whenever the result arrives while X is current and the second
bound does not apply, which covers each cycle of a pass, the first cycle and
the replay point included. For a code 1 or 2 boundary in engine cycle *b*,
the testbench asserts that the successor follows the last result at the port
in cycle *b* − 2 or earlier (the held bit when none arrived since the last
use), and that its first sample is at the DAC port in *b* + 6. A result at the
port in cycle *b* − 1 or later is left fresh for the next use.

Clocks, resets and modes
========================

Clocks
------

======================  =============================  =========  ==============
Clock                   Source                         Period     Setup / hold
                                                                  uncertainty
======================  =============================  =========  ==============
``core_clk``            port                           689.6 ps   20 / 8 ps
``cfg_clk``             ``core_clk`` / 2, in           1379.2 ps  40 / 8 ps
                        ``clock_div2``
``cfg_clk_out``         ``cfg_clk`` forwarded to its   1379.2 ps  40 / 8 ps
                        port
``load_clk``            port, asynchronous             1000 ps    30 / 8 ps
``scan_clk``            port, shift mode only          10 ns      20 / 8 ps
======================  =============================  =========  ==============

``core_clk`` and ``cfg_clk`` are synchronous and are timed both ways without
a synchronizer or an exception. A CTRL write toggles a register-file register
at the cfg edge where the write takes effect (the first after its handshake),
with the start and stop bits in registers beside it, and the start control
takes the request once, by edge detection, at the next core edge. A start
request also takes the channel's CH_START_PTR value with it. The start
control's copy of the toggle follows the toggle through a core reset as well,
so a request taken before the reset is cleared with the pending starts and is
not replayed after it.

The start control ignores the toggle while the core copy of ``cfg_rst_n`` is
low. The register file's synchronizer output falls at most four core edges
after ``cfg_rst_n`` falls, and the request that the register file makes on
that edge is taken on the next one, so the core copy passes three core flops
after its own synchronizer and falls on the fifth core edge. Every request
that the register file makes before its reset acts is therefore taken, and a
write whose handshake came before ``cfg_rst_n`` fell takes effect. The reset
of the register file clears the toggle and the start and stop bits on one
edge, so a toggle flipped by the reset carries no start or stop.

The LOAD_STATUS malformed flag is a register-file register, so a write of 1
clears it at the cfg edge where the write takes effect, and a core reset
cannot lose the clear. The decoder reports each malformed packet through a
register that loads only while ``cfg_clk`` is high, so exactly one cfg edge
takes it. Every register read by the cfg domain loads only while ``cfg_clk``
is high and never changes at a rising cfg edge.

``load_clk`` meets ``core_clk`` only in the table loader's asynchronous FIFO, whose Gray pointers cross through ``sync_2ff``,
and in reset synchronizers. The pointer paths are bounded by a maximum delay
of one core_clk period and are not timed for hold.

The divider flop is reset synchronously by the core-domain reset. While the
core domain is in reset, ``cfg_clk`` and ``cfg_clk_out`` are held low, and the
cfg domain keeps its state. After ``core_rst_n`` falls, ``cfg_clk`` has at most
one more rising edge, on the first or second ``core_clk`` edge, and after it
rises the first rising edge of ``cfg_clk`` is on the third ``core_clk`` edge.

A ``clock_mux`` at each of the three roots (core, cfg after the divider, and
load) selects ``scan_clk`` when ``test_mode`` is 1. In that case the divider
is bypassed, and the cfg root receives ``scan_clk`` through a delay matched to
the divider path. The cfg domain then runs at the core rate, and the registers
that it reads load in every cycle. A fourth ``clock_mux`` in front of the divider's own register
gives that register a ``scan_clk`` input of its own, so that in shift mode it is
clocked with the other registers rather than at the core root.

Clock gates are ``clock_gate`` wrappers around ICGx1_ASAP7_75t_R, with the
test enable driven by ``scan_en``. A channel gates its datapath (successor
buffers, stream queue and gain pipeline) while it is stopped and drained. The
enable covers all cycles in which those registers load, including the drain
after a stop and the prefetch after a start. The FIFO gates its storage with
the write enable.

Resets
------

Each of the three resets (``core_rst_n``, ``cfg_rst_n``, ``load_rst_n``) is
active low and asynchronous at its port. Each domain that a reset reaches
samples it through a ``reset_sync`` of its own, so the domain enters and
leaves reset on one edge of its clock. Functional registers use synchronous
reset, because the ASAP7 scan flops have no asynchronous reset. The channel
receives ``rst_n`` already synchronized and pipelined through the spine band,
with the same depth for all channels.

====================  ===============================================
Reset                 Units reset
====================  ===============================================
``core_rst_n``        condition unit, start control, decoder and core
                      side of the FIFO, write bus and credit counters,
                      every channel, and the load side of the FIFO
                      through a load-domain synchronizer
``cfg_rst_n``         register file and AXI4-Lite slave, and the
                      decoder's packet count and malformed report
                      and the start control's request gate through
                      a core-domain synchronizer
``load_rst_n``        AXI4-Stream port and in-packet flag, both sides
                      of the FIFO, and the decoder through a
                      core-domain synchronizer
====================  ===============================================

Neither ``core_rst_n`` nor ``load_rst_n`` reaches the decoder's packet count
or malformed report.

The loader's issue side leaves ``core_rst_n`` a few cycles after the channels,
so that no credit returned by a channel during the release is counted twice.
``load_rst_n`` does not reach the credit counters or the write bus. A word
that the decoder has already issued completes, and the credits stay
consistent. The effects at the ports, the minimum lengths and the ports held
off during reset are given in *Resets* of the interface specification.

Modes
-----

Timing is closed in two modes. In ``func``, ``test_mode`` and ``scan_en`` are
held at 0 by case analysis. In ``shift``, only ``test_mode`` is held at 1.
All registers of both levels are then clocked by ``scan_clk``, and
``scan_en`` remains a timed ``scan_clk`` input with its own buffer tree. It
drives the test enable of the clock gates. Gated registers are therefore timed
and repaired for hold in shift mode as well.

Floorplan
=========

Outline
-------

The outline is an L. The readout discriminator occupies the notch in the
north-east, which holds no rows or cells of this block, and the measurement
pins stand on its two inner edges.

* The six channels stand in two rows of three about the spine band. Channels
  0 to 2 form the south row, from the west, and channels 3 to 5 the north row,
  also from the west. The north row is mirrored (MX), so that the clock and
  control pins of both rows face the band and their DAC pins face the die's
  north and south edges.
* Neighbouring channels in a row are a whole number of M5 tracks apart, with a
  gap of at least 2.028 um. The south row stands a whole number of 576 nm (the
  common pitch of the M2, M4 and M6 tracks) above the south edge. Mirroring
  turns a channel's side pins about its top edge, so the north row's top edge
  is moved until those pins lie on the top's tracks, and the floorplan script
  checks every channel pin against the tracks of its layer. Each channel keeps
  1.0 um free at its sides and 0.54 um above and below.
* The west column beside the south row holds the register file, the FIFO and
  loader, the start control, the clock and reset unit and the buffers of the
  west and notch pins. The north row starts at the west margin, so the south
  row stands a column's width further east, and the notch takes the corner
  beside the north row.
* The spine band between the rows holds each channel's condition select,
  control and write-bus pipeline stages in a fence 32 um wide beside the middle
  of that channel, the south row's in its lower half and the north row's in
  its upper half, and the ``scan_out`` buffers at its east end. The condition
  unit sits at its east end, at the inner corner of the L.
* A port band under the south row holds a buffer for each DAC output straight
  below its pin, in two locked rows so that neighbours never push each other
  away, and a row of repeaters beside the south row's DAC pins. A north band
  of one row over the north row holds a repeater beside each of its DAC pins.
  Both are exclusive regions, kept for these cells.

The north row's DAC nets run about 450 um, down across both rows and along
the spine band to their ports. Each has a locked BUFx12f repeater beside its
pin, a BUFx16f in the spine band half way along the rest, and whatever repair
adds in the band. The south row's repeaters drive their wires to the port
buffers alone, because a buffer added there could be legalized only far away,
outside the band under the row.

No row touches the outline. The lowest row stands one row height above the
south edge and the highest one row height below the north edge, and the north
band's rows end 108 nm short of the notch, because a rail on the die's edge
would lie half outside it and the router treats the notch as an obstruction.
The notch starts one row above the spine band for the same reason. Short rows
in the west margin beside the north row continue the row grid from the spine
band to the north band, because the sign-off legality check needs one unbroken
grid. The placement keeps them empty.

Outline sizes
-------------

The floorplan script derives the outline from the channel's view and the
synthesized netlist, so it follows any channel size. Every flop counts at the
size of its scan twin and every port at one port buffer. Each band gets the
rows that its contents need at its density.

=============  ==========================================  =======  ========  =========
Band           Contents                                    Density  Rows      Size
=============  ==========================================  =======  ========  =========
Port band      198 BUFx6f, 99 BUFx12f                      55%      2 + 1     0.81 um
Spine band     largest fence, 41.9 um² in 32 um, twice     30%      34        9.18 um
North band     99 BUFx12f                                  55%      1         0.27 um
West column    872.8 um² over the south row's height       55%      n/a       15.00 um
=============  ==========================================  =======  ========  =========

The spine band carries the write bus, the control and the measurement bus to
both rows, and the north row's DAC nets along it, so its height is set by its
wires more than by its cells. At 63% a single row's fences needed 9 rows, and
global routing then overflowed at the notch corner.
The column is sized at 55%, which leaves room for the clock tree and hold
buffers that the flow adds after placement, and its west edge holds the 198
west pins below the clock pins.

With the channel of 76.68 x 117.18 um (the layout of this release):

====================================  ======================
Figure                                Value
====================================  ======================
die                                   252.288 x 248.400 um
inner corner of the notch             (237.168, 129.060) um
notch                                 15.12 x 119.34 um
bounding box                          62,668 um²
core area of the L                    60,864 um²
utilization at placement              61.3%
====================================  ======================

A single row of six channels gave a die of 472.2 x 144.2 um and a bounding
box of 68,080 um², with about 450 um of clock wire from the west pin to the
farthest channel pin (release 1.2, ``runs/clock_tree.rst``).

Pins
----

==================  ==========================================  =====
Edge                Ports                                       Pins
==================  ==========================================  =====
West                the three clocks side by side at the        198
                    spine band's height, and from there down
                    the column ``cfg_clk_out``, resets,
                    AXI4-Lite (106), AXI4-Stream (67),
                    ``test_mode``, ``scan_en``, ``scan_in``
Notch inner edges   ``meas_valid``, ``meas_result``             33
South               ``dac_valid``, ``dac_data`` in channel      198
                    order, 0.48 um apart
East                ``scan_out``, centred on the spine band     16
==================  ==========================================  =====

The west pins stand two M4 tracks (96 nm) apart and the measurement pins four.
The clock pins (``load_clk``, ``core_clk``, ``scan_clk``) stand at the spine
band, where the ``core_clk`` trunk starts along the band. The DAC buses follow
each other from the south row's west end, and each north-row bus stands under
the middle of its own channel unless the bus before it pushes it east, because
those nets cross both rows. Every output port is driven by a buffer of the top.

Channel
-------

A channel is about 62.1 x 116.1 um. Banks 0 and 1 stand on the west edge,
mirrored (MY) so that their pins face east. Banks 2 and 3 and the descriptor
SRAM stand on the east edge in R0, with their pins facing west. Each macro
has a 2 um keep-out, and no other orientation is allowed. The sequence engine,
the successor buffers and the bank registers fill the column between the
macros, where each SRAM pin is within a few microns of its register. The
gain pipeline and the DAC register fill the south band below banks 0 and 1
and the central column. The control and condition pins are on the north edge,
the DAC pins on the south edge, ``scan_in`` on the west edge and ``scan_out``
on the east edge.

Routing layers
--------------

The channel routes on M1 to M5, so that the top can cross the row on M6 and
M7. The top routes on M1 to M7.

Clock tree
==========

The ``core_clk`` mux (named AO22x2 and inverter cells) stands beside the west-edge pin. A BUFx24 SLVT
trunk buffer beside the mux drives the clock along the spine band to the middle of the rows, about
125 um east, on a rule five tracks wide. Below the trunk the tree builder makes the branches to the six
channel clock pins, which face the band in both rows, and the leaf trees of the top's own core
registers, balanced to the channels' registers by the channels' timing views.

In release 1.5 the insertion at SS split as about 140 to 160 ps from the pin to a channel's clock pin
and about 170 to 185 ps inside the channel. In release 1.7 it is 333.6, 264.0 and 228.5 ps flat at SS,
TT and FF against 380 ps (``make flat-timing``, run release-1.7).
In a single row of six channels the top's part was 250 to 265 ps, set by about 450 um of wire from the
west pin to the farthest channel pins, and four trunk and tree structures could not bring it under
380 ps at SS (see ``runs/clock_tree.rst``).

Each SRAM is clocked by a buffer of its own, fed a few levels above the leaf nearest its clock pin, so
that it is clocked 20 to 40 ps ahead of the registers. The SRAM inputs need 50 ps of hold at every
corner and have about 450 ps of setup slack, while the read path gains setup and its clock-to-output
covers its own hold. Skew counts the registers of a domain, and the SRAM offsets are reported apart,
at SS, TT and FF.

The divider's mux takes the trunk ahead of its last stage (the mux output, with a single stage) in
functional mode, and the cfg tree starts at the cfg mux. The builder makes the cfg tree and the core tree
as two nets, each balanced only within itself, so the two meet only where the tap is chosen, by the flat
insertion at SS. The divider's output also feeds its own next state and stays one net without a tree.
Its register's QN is also the scan hop of chain 15 into channel 0, about 100 um of wire, which slows the
divider's edge more at SS than at FF. In release 1.7 the hop adds 86 ps at SS and 41 ps at FF, and the
cfg registers land 55 ps after the core registers of the start control and the condition unit at SS and
1 ps before them at FF (``make cfg-clock-trace``, run release-1.7, derates at 1.0). Without the hop's
wire they would land 31 ps and 43 ps before them. The worst hold path from ``cfg_clk`` into those units
has 41 ps of slack at FF (``runs/hold_class_trace.rst`` traces the same figures in release 1.5). The lockup latches between the cfg and core parts of the chains run on
cfg_clk and stand beside the last cfg flop of their chain, so the cfg tree stays in the west column
with four levels. ``cfg_clk_out`` is taken from the cfg leaf whose registers' mean arrival is nearest
that of all cfg registers. ``load_clk`` has its own tree from its pin, built first, with no padding, so
its gated FIFO branches are balanced with the rest.

In shift mode the cfg, load and divider muxes take ``scan_clk`` from a node of the core tree, any node
whose arrival lets the leg land its registers on the core registers' mean at SS with the fewest SLVT
stages, so that the cfg, load and divider registers share the trunk's wire and cells and track it across
corners. The legs are aimed before routing, on estimated wires. The muxes' scan inputs are taken off the
``scan_clk`` port's net before anything is timed, because their wires slow the whole core tree by about
40 ps at SS, and each leg then aims at the core registers' mean itself. The shift-mode port budgets count
from the top's mean arrival, which moves with them, and the shift-mode hold stage repairs what is left on
the routed layout, timed on the same parasitics as sign-off.

Power grid and IR drop
======================

The channel grid uses M1 and M2 rails under the rows and M5 and M6 straps,
with M5 straps over each SRAM's supply pins. The channel's supply pins are on
M6. The top adds M7, M8 and M9 straps over its own M1, M2, M5 and M6 grid. The
block is fed from bump pads on a 50 um grid, with one VDD and one VSS pad in
each 50 x 50 um cell over the block. For IR analysis the points of the M9
straps under each 16 um pad are the voltage sources.

The static IR limit of 3% per rail is shared between the levels because
their drops add. The channel may drop 1% from its M6 pins to any cell, and the
top 2% from the pads to the channels' pins and to its own cells. The SRAMs are
taken at 1.5 mW per ``sram_256x64`` and 0.8 mW per ``sram_128x64``, and the
logic at the activity of the sustained workload run of the testbench.

Test
====

The design has full scan with 16 chains, balanced so that the longest is at
most 10% longer than the shortest. Chain k starts at ``scan_in[k]`` on the
west edge, passes the top's segment k and then segment k of each channel in
channel order, and ends at ``scan_out[k]`` on the east edge. Each level splits
its own flops into 16 segments of equal length, which balances the chains. A
lockup latch is placed wherever a chain changes clock domain, beside the last
flop before the change, and at each channel's scan exit. The RTL ties ``scan_out`` low, and the flow stitches the
chains after a first global placement. ``scan_en`` is buffered as a tree from
its pin and drives the test enable of each clock gate.

While ``test_mode`` is 1 and ``scan_en`` is 0, every register loads its
functional value at each ``scan_clk`` edge, so the whole block runs from
``scan_clk`` and the functional clocks are ignored (*Modes* of the interface
specification). The loads run of the testbench ends with such a phase: every
domain is reset, a table is loaded on the AXI4-Stream port, LOAD_STATUS, RUNNING
and ID are read on ``cfg_clk_out`` and one segment is played, all clocked by
``scan_clk`` at 100 MHz while ``load_clk`` is held high.

Sizes and margins
=================

The figures below are the first figures of the plan. The first synthesis
replaces them, and the outline is then resized to keep the utilization.
Figures that depend on SRAM timing are estimates, because the SRAM views are
typical-only (clock to output 218 ps, setup and hold 50 ps on each input).

Sizing
------

``CHANNELS`` is set within 4 to 9 from the first synthesis, to the value that
comes nearest 85,000 synthesized cells over both levels. With about 8,000
cells at the top and 9,600 in a channel, (85,000 − 8,000) / 9,600 = 8.0
gives 8 channels, 84,800 cells and 40 SRAMs.

Area and utilization
--------------------

The utilization is the flat area of standard cells and SRAMs over the core
area of the L, not over its bounding box. The block has no pad ring, so the
core area is the L itself. The estimate takes 0.174 um² per standard cell, a
mean for a register-heavy ASAP7 netlist, and the LEF sizes of the macros
(16.72 x 42.0 um and 16.72 x 21.6 um).

=========================================  ==============
Item                                       Area (um²)
=========================================  ==============
Channel, 62.1 x 116.1                      7,210
SRAMs in a channel, 4 x 702.2 + 361.2      3,170
Cells in a channel, 9,600                  1,670
Channel row, 8 channels and 7 gaps         59,300
Spine band, 510.8 x 5.4                    2,760
West column, 62 x 27                       1,670
Core area of the L                         63,730
SRAMs, 40                                  25,360
Standard cells, 84,800                     14,760
Utilization of the L                       63%
=========================================  ==============

A channel alone is at 67%, and the top's cells in the spine band and west
column at about 31%.

Clock insertion
---------------

The insertion limit of 380 ps at SS is split as 220 ps from the pin to the
channel clock pin (mux, trunk of about 256 um, three levels of tree) and
150 ps inside the channel (about 116 um and the clock gate). The sum of 370 ps
leaves 10 ps. In release 1.7 ``cfg_clk`` lands at SS about 85 ps under its
450 ps limit (365.5 ps flat), and *Clock tree* gives where it lands against
the core registers.

Hold-fix budget
---------------

Hold-fix buffers must stay under 7% of the standard-cell area at each level.
A channel's budget is 0.07 x 1,670 = 117 um². The SRAMs have 369 inputs per
channel (4 x 74 and 73), and each gets the one hold buffer that FF needs, at
0.073 um² each, which is about 27 um² or 23% of the budget. The remaining
90 um² serve the short paths between registers and the scan chains. The top's
budget is about 0.07 x 1,390 = 97 um².

Sizes from the first full pass
------------------------------

The first synthesis gave 13,699 cells in a channel and about 5,250 at the top, so
(85,000 − 5,250) / 13,699 = 5.8 and ``CHANNELS`` is 6 (87,450 cells, 30 SRAMs). A channel at 67%
starting utilization is 75.6 x 116.1 um of core, and the top's outline follows from it as the
floorplan section derives.

In a single row the measured tree split the ``core_clk`` insertion at SS as about 205 to 255 ps from
the pin to a channel's clock pin and 165 to 185 ps inside the channel, 380 to 440 ps in all. With the
rows folded the top's part is about 140 to 160 ps and the sum 326 ps flat, so the first split of 220
and 150 ps holds for the top's part but not for the channel's, and the sum keeps about 54 ps of margin
(``runs/clock_tree.rst``).

The hold-fix budget is 7% of each level's standard-cell area: about 0.07 x 2,950 = 207 um² in a
channel and 0.07 x 1,480 = 104 um² at the top. With the chains stitched by clock leaf and each SRAM
clocked early by its own buffer, the channel uses about 64 um² (2.2%, of which the SRAM inputs take
about half) and the top, in the folded floorplan, about 37 um² (2.4%, with the shift-mode hold stage).

The IR split stays at 1% for the channel and 2% for the top. The grid over the 30 SRAMs, whose total
draw is 6 x 6.8 = 40.8 mW, leaves both levels inside their shares (``make ir``).

IR drop
-------

At the 0.7 V nominal supply, the 1% channel share is 7 mV and the 2% top share
14 mV per rail. A channel's SRAMs draw 4 x 1.5 + 0.8 = 6.8 mW, and the 40
macros together 54.4 mW.
