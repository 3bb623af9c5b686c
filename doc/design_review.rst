=========================
Tegmine-AWG design review
=========================

The plan was reviewed before any design work by reviewers who had no part in
it and were given only the requirements and the plan. They worked concrete
cases through it (areas and pin counts against the floorplan, timing budgets
across boundaries and corners, the clock and power plans and the design's own
hazards) and reported only faults that they could show with a failing case. A
second review of the corrected plan added five cases (S1 to S5). The plan was
fixed for every finding, and the table keeps the result. A testbench run is
named ``test=NAME``, and the scripts and runs are those of the flow and
sign-off.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A result captured one cycle after the binding point of a 16-sample
       wait loop waits for the loop to replay and reaches the DAC about 23
       cycles later. Because ``meas_valid`` was not used, the previous shot's
       bit chose the successor.
     - high
     - Code 4 (wait) and a fresh flag per channel. A wait segment cuts over
       in any cycle of its pass to a prefetched successor.
     - ``test=deadline``, results in every cycle of a wait pass
   * - 2
     - The register table E0 to E8 holds nine registers, so the latency was
       nine cycles, and the two reserve stages would give 11.
     - high
     - The condition select is captured by the channel input register E1,
       which leaves eight registers and two in reserve. The specification
       gives the counting rule.
     - ``test=deadline``, assertion on every conditional boundary and
       cut-over
   * - 3
     - In a chain of unconditional 16-sample segments, the next buffer is
       rewritten at edge 6 while sample 7 of the current segment is still read
       from it.
     - medium
     - At a boundary or cut-over the chosen buffer's four words move into the
       stream queue in one cycle, and every buffer is free at once.
     - ``test=back_to_back``, sample by sample against the model
   * - 4
     - At the full stream rate, a 16-word FIFO backlog and a credit round trip
       of about ten cycles put the last write about 40 core cycles behind
       ``tlast``, while a start reaches the channel in 6 to 8.
     - medium
     - Eight credits per channel. A start is held until the write path is
       empty, and PENDING and LOAD_STATUS show the state.
     - ``test=table_load``, a load followed at once by a start
   * - 5
     - Taken from the divider, ``cfg_clk_out`` reaches its pin 250 to 300 ps
       before the AXI4-Lite registers, so each of about 65 inputs needs about
       130 ps of hold padding at FF.
     - medium
     - ``cfg_clk_out`` is taken from a cfg leaf whose arrival equals the mean
       arrival at the AXI4-Lite port registers at every corner.
     - sign-off hold at FF on ``s_axil_*``, clock report on the forwarded
       clock
   * - 6
     - With 21 words written and 18 read, ``load_rst_n`` alone leaves the core
       side seeing 14 stale words. ``core_rst_n`` alone makes the decoder take
       a data word as a header, and ``tready`` stays high in reset.
     - high
     - Every reset that reaches the FIFO clears both sides, each released by
       its own synchronizer, and ``tready`` stays low until both are out. The
       rest of a cut packet is dropped (see S3).
     - ``test=reset_alone``, ``test=reset_min``
   * - 7
     - Shift mode held ``scan_en`` at 1 by case analysis. The constrained
       check fails on an inserted enable that keeps one value in every mode,
       and a clock gate with its test enable held at 1 passes no edge in the
       timer, so gated registers went unrepaired for hold in shift.
     - high
     - Shift holds only ``test_mode`` at 1. ``scan_en`` is a timed
       ``scan_clk`` input with a buffer tree and drives the test enable of
       every clock gate.
     - sign-off in ``shift`` at FF and SS, scan shift simulation
   * - 8
     - About 480 um of trunk to channel 7, 116 um inside it and the port, mux
       and clock-gate stages give about 420 ps of ``core_clk`` insertion at SS
       with RVT buffers.
     - high
     - Trunk to the middle of the row and a balanced binary tree of SLVT
       buffers on M6 and M7, split as 220 ps to the channel pin and 150 ps
       inside. A trial tree at the first placement decides, with two rows of
       four channels as the fallback.
     - trial tree report, clock report at SS, TT and FF
   * - 9
     - An early SRAM clock of 40 ps at SS leaves 20 ps of the 60 ps skew for
       every flop across nine trees and is worth only about 22 ps at FF
       against a 50 ps hold requirement.
     - medium
     - No early schedule. SRAM clock pins are balanced with the registers,
       and each SRAM input gets one hold buffer (about 27 um² per channel).
     - hold report at FF, SS and TT with hold-fix area against 7%, clock
       report
   * - 10
     - A near channel padded with about 205 ps of buffers lands about 35 ps
       away from the far one at FF, because buffers speed up 1.85 times and
       wire does not.
     - medium
     - The tree is matched in wire, so no channel is balanced with delay
       cells. Skew is judged at all three corners.
     - clock report at SS, TT and FF
   * - 11
     - Bypassing the divider in shift makes the cfg sinks 80 to 100 ps early,
       and the small load tree lands 200 ps early, so ``scan_clk`` skew is at
       least 80 ps.
     - medium
     - A matched delay in the scan leg of the cfg mux, the load root padded to
       the core latency, and ``scan_clk`` measured as one domain. Revised: the
       legs take ``scan_clk`` from the core tree (row 17), and the divider's
       register, which the bypass left at the core root, has a clock mux and
       a scan leg of its own.
     - flat ``scan_clk`` skew at SS, TT and FF (``make flat-timing``);
       ``runs/clock_tree.rst``
   * - 12
     - Padding the ``load_clk`` root to the core latency, which balances
       ``scan_clk`` in shift, also delays ``load_clk`` in ``func``: 565 ps at
       SS against 380 ps.
     - high
     - The matching delay sits in the scan legs of the load and cfg clock
       muxes, and no functional root is padded.
     - flat clock report at SS, TT and FF in both modes (``make
       flat-timing``); ``runs/clock_tree.rst``
   * - 13
     - With the SRAM clock pins on the register leaves, a channel needed 3,225
       hold buffers for the SRAM inputs' 50 ps of hold at FF.
     - medium
     - Each SRAM is clocked a scheduled amount early by a buffer of its own,
       and the offset is reported apart from the register skew.
     - hold report by endpoint class (``make hold-report``); the SRAM lines
       of the flat clock report
   * - 14
     - The outline was never derived again from the first synthesis: a channel
       of 13,700 cells at 63% on its own leaves the L at 57.3%.
     - medium
     - The L is sized from the measured contents, with a bounding box of at
       most 69,400 um² (locked), and the channel is placed at 67%.
     - floorplan check at placement; sign-off goal ``die_area_um2``;
       ``runs/outline_ports.rst``
   * - 15
     - The channels abut the south edge, so 214 outputs are driven straight
       from the channels and fail the port-buffer check.
     - medium
     - A band of rows under the south row holds the DAC buffers, and the
       scan_out buffers stand at the east end of the spine band.
     - sign-off electrical check; DAC output budget at SS and hold at FF
   * - 16
     - The stitching rule had the hold direction backwards: at FF with two
       leaves 35 ps apart an early-to-late hop keeps -19 ps.
     - high
     - Chains are stitched within a clock leaf first, and the leaves are
       ordered so that each remaining hop runs from a later leaf to an
       earlier one.
     - hold report by endpoint class; scan shift simulation; shift hold at FF;
       ``runs/hold_share.rst``
   * - 17
     - Fixed delay chains in the scan legs, matched at SS, put the load and
       cfg registers 45 to 50 ps ahead of the core registers at FF.
     - medium
     - In shift the load and cfg muxes take ``scan_clk`` from a node of the
       core tree, with SLVT stages in the legs. Any node of the tree may be
       the tap, so the legs need few stages.
     - flat ``scan_clk`` figures at SS, TT and FF; shift hold at FF
   * - 18
     - An east-west trunk on M7 cannot be routed, and on M6 the 380 ps target
       has no margin (379 to 394 ps at SS).
     - medium
     - Trunk on the horizontal layers with a wide rule, about 20 ps out of
       the channel tree, and the folded row as the fallback, which is now
       the floorplan.
     - flat insertion at SS, TT and FF; ``runs/clock_tree.rst`` (the single
       row missed at SS, the folded row meets 380 ps at every corner)
   * - 19
     - A channel at 70% and an L at 63% do not go together: the L would be
       at about 65.4%.
     - medium
     - Channel at about 67%, the L at about 63%.
     - floorplan check at placement; sign-off goal ``die_area_um2``
   * - S1
     - A wait segment can cut over in its first cycle, but with one level of
       prefetch its successors are fetched only once it is current, so a
       result already fresh at its start, or arriving in its first cycles,
       misses *n* + 8.
     - high
     - Two levels of prefetch in six buffers, so a wait segment's successors
       are buffered when it becomes current. A wait segment entered by a
       cut-over less than 16 cycles after its predecessor became current cuts
       over from *b*\ :sub:`Y` + 16 only.
     - ``test=deadline``, cut over at once and consecutive waits
   * - S2
     - Only a wait cut-over cleared the fresh flag, so a result already used
       by a code 1 or 2 boundary, or one that arrived while the channel was
       stopped, later cut a wait segment at once on an old bit.
     - high
     - A start and every code 1 or 2 boundary clear the fresh flag. A result
       newer than the one used stays fresh.
     - ``test=deadline``, stale-result cases
   * - S3
     - After ``core_rst_n`` alone with an idle stream, the decoder dropped
       words up to the next ``tlast``, so the first complete packet sent after
       the reset was lost.
     - medium
     - An in-packet flag at the stream port, cleared only by an accepted
       ``tlast`` or by ``load_rst_n``. Words are dropped after ``core_rst_n``
       only while it is set.
     - ``test=reset_alone``, idle stream then a complete packet
   * - S4
     - A reset asserted asynchronously reaches the registers of one domain on
       different edges, so for a cycle part of the domain is in reset, for
       example a FIFO pointer cleared while its synchronized copy is not.
     - high
     - Assertion and release both pass a ``reset_sync`` in each domain, and
       functional registers use synchronous reset, so a domain enters and
       leaves reset on one edge.
     - ``test=reset_min``, reset edge in every phase of a crossing
   * - S5
     - Starts were held per channel, so channels 0 and 3 started by one write,
       with channel 3 just loaded, started in different cycles.
     - medium
     - Every pending start is released in one cycle once the whole write path
       is empty, through pipelines of equal depth.
     - ``test=axil``, start of channels 0 and 3 after loading channel 3

The budget review also worked through the measurement fanout to the farthest
channel (about 150 ps of slack to E1), the SRAM read paths, the four port
budgets, the crossings between ``cfg_clk`` and ``core_clk`` at FF, the channel
area and pins against the LEF sizes, the channel's IR drop, the scan balance
and the sign-off capacity at this size, and found that they close. These
rest on hand estimates and are confirmed only by the first placed and routed
runs.

Release 1.6
===========

The change to offset binary at the DAC ports, made as a metal-only ECO on
release 1.5, was reviewed in the same way after it had been made. The
reviewers were given the requirements, the specification and the change as
stated, and not the RTL, testbench or runs. They worked a one-word pass cycle
by cycle, wait replays, cut-overs, stop and restart, each reset alone and
during playback, the return from test mode, the DAC port budget at SS and FF
and the mirrored north row, and found these three faults.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The DAC register has no asynchronous reset. With ``dac_valid`` at 0
       and the register at 0x80008000 after power-up, the port shows
       0x00000000, full negative scale, until the core reset reaches the
       register, while the specification promised mid-scale in every cycle
       of reset without saying from when.
     - medium
     - *DAC ports* of the interface specification states that mid-scale
       holds from the fourth ``core_clk`` edge after ``core_rst_n`` falls and
       that both outputs are unknown before that edge of the first reset.
       The integration notes ask the chip to keep the DACs disabled until
       then. No change to the design.
     - The bench's port check in every reset cycle from the fifth edge on,
       in ``test=reset_min`` from random start states; ``make xprop``
       (``dac_data`` known after reset)
   * - R2
     - In shift mode the DAC register shifts chain data, so a pattern that
       leaves ``dac_valid`` at 0 and bit 15 of a half at 1 shows 0x0000 in
       that half. The rule was stated without a mode.
     - low
     - *DAC ports* limits the rule to ``func`` and to test mode with
       ``scan_en`` at 0, and the integration notes ask the chip to keep the
       DACs disabled during scan.
     - The test mode phase of ``test=loads`` (``scan_en`` at 0) checks
       mid-scale at every port
   * - R3
     - The rewiring leaves the two inverters of each channel's sign bits in
       place with their input on QN and no load, 12 cells in the block that
       no longer serve the function.
     - low
     - Kept, because a metal-only change may neither remove nor move a
       cell. The ECO record lists them, and the stage checks that each
       inverter's output had the port buffer as its only load.
     - ``make equiv-eco``; sign-off's equiv, frozen and lvs of the channel

Release 1.7
===========

The change to the requests that cross from the register file into the core
domain (the CTRL start and stop, and the LOAD_STATUS malformed flag) was
reviewed in the same way after its first form had been written. The reviewer
was given the requirements, the specification and the interface
specification, and not the RTL, testbench or runs. The cases were worked core
edge by core edge: each reset falling and rising at each offset around a CTRL
write, a W1C write, the end of a malformed packet and a register read,
power-up at the minimum reset lengths, test mode, and the crossing's timing at
SS and FF. The design was changed for C2 to C4 before the layout of release
1.7.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - A channel is started by a CTRL write and later stops at a code 3
       boundary, and ``core_rst_n`` then falls. If the start control's copy
       of the request toggle were reset with it, the copy would differ from
       the toggle after the reset and the start would be replayed. The
       specification did not say what the copy does.
     - high
     - None needed in the design, whose copy follows the toggle through a
       core reset. The specification now says so.
     - ``test=resets``: a channel started and stopped, then 13 cycles of
       ``core_rst_n``, stays stopped with PENDING at 0 (the check fails on a
       copy of the RTL whose toggle copy is reset)
   * - C2
     - A CTRL start whose handshake comes one core cycle before
       ``cfg_rst_n`` falls acts, but CH_START_PTR is cleared by the reset
       before the release reads it, so the channel starts from descriptor 0.
     - medium
     - The start control takes the channel's CH_START_PTR with the request.
       The interface specification gives the start pointer as the value
       when the start control takes the request.
     - ``test=resets``: a start one core edge before ``cfg_rst_n`` plays
       descriptor 112, written before the CTRL write
   * - C3
     - ``cfg_rst_n`` falls between core edges h−2 and h−1, and a CTRL start
       handshakes at h. The register file, not yet in reset, applies the
       write at h+2 and raises ``bvalid``, but the core copy of
       ``cfg_rst_n``, then two core flops behind its synchronizer, already
       masks the request at h+3. The write is answered OKAY and the start is
       lost. In test mode the reset's own toggle of the request register is
       taken, but it carries no start or stop bit.
     - medium
     - The core copy passes three core flops after its synchronizer and
       falls on the fifth core edge, one edge after the last request that
       the register file can make before its reset acts. The specification
       states that the reset clears the toggle and the bits on one edge.
     - ``test=resets``: a CTRL start with ``cfg_rst_n`` falling 3 core
       cycles before to 8 after the handshake acts wherever the handshake
       came first or ``bvalid`` was seen
   * - C4
     - In test mode every ``scan_clk`` edge is a cfg edge, so the malformed
       report, loaded every other cycle, was taken by two cfg edges. A
       packet recorded two cycles before a W1C write took effect set the
       flag again after the clear.
     - medium
     - ``cfg_high`` is held at 1 in test mode, so the report and the other
       copies read by the cfg domain load in every cycle there.
     - The test mode phase of ``test=loads``: a W1C clear read one
       ``scan_clk`` cycle later reads 0. A packet recorded two cycles before
       the clear is not driven from the ports, so that case rests on the
       reasoning above
   * - C5
     - The packet count is reset through the core copy of ``cfg_rst_n`` and
       the flag in the register file, so a read during the reset's entry
       could show the count cleared and the flag still set, and at the
       release a malformed packet could be reported to a register file still
       in reset while a good packet in the same cycle was counted.
     - medium
     - With the core copy on the fifth edge (C3) the count and the report
       leave and enter reset on or after the register file's edges. The
       interface specification gives the window in which a packet is
       neither counted nor flagged.
     - Reasoning in the specification's *Clocks*; no bench check
   * - C6
     - The interface specification said that ``cfg_clk_out`` stops low while
       ``core_rst_n`` is asserted, but it gives one more rising edge after
       the fall, and the W1C clear before a core reset depends on that edge.
     - medium
     - The specification and the interface specification give the last
       rising edge after the fall and the first after the rise.
     - ``test=resets`` (the W1C clear one core edge before ``core_rst_n``)
   * - C7
     - The specification's margin of the ``cfg_clk`` tree under its 450 ps
       limit was that of an earlier tree.
     - low
     - The figure is taken from release 1.7's run.
     - Run release-1.7
   * - C8
     - Wording: "the write's own edge" could be read as the handshake edge,
       "two cfg edges" is the third edge at which the register file's
       registers reset, and the reset table had ``core_rst_n`` and
       ``load_rst_n`` reset the decoder, which holds the packet count that
       both keep.
     - low
     - The specification names the cfg edge after the handshake, gives the
       register file's reset edge and says that neither reset reaches the
       count or the report.
     - None needed
