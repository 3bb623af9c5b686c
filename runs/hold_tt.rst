Hold at TT, flat across both levels
===================================

The sign-off command judges hold at FF and SS, so hold at the typical corner is the project's own
check, ``make hold-tt``. It runs the flat session of the flat timing script at TT once for each mode,
on the top's routed netlist and SPEF with each channel's routed netlist and SPEF under its instance,
and reads the mode's SDC as sign-off does. The check passes only when no endpoint of either mode has
negative hold slack, counting hold, removal and clock gating checks in every path group. It fails when
a session stops, when a loaded net has no parasitics, when the SDC names something that is not there,
or when a result line cannot be read.

The figures come from ``make THREADS=4 hold-tt`` and ``make THREADS=4 hold-tt-short-path`` at commit
464c4eb, on the routed databases of commit 33f8daa, taken as they were. SRAM timing rests on the
typical-only view of the macros, so every slack is an estimate.

Refusal of a short path
-----------------------

``make hold-tt-short-path`` makes a copy of the top without part of its hold fix and runs the check on
it in functional mode. A single hold buffer of the top delays about 20 ps at TT, less than the slack
that any top path keeps at this corner (the best candidate would have kept +13.0 ps), so the script
takes the hold buffers of one path, largest delay first, until the path's slack would be 10 ps below
0. It chose the measurement input ``meas_result[10]``, whose path kept +51.2 ps through a chain of
four hold buffers, and took out ``hold2738``, ``hold2739`` and ``hold2740``. The netlist joins each
removed buffer's output net to its input net. The SPEF is the routed one, so the joined net keeps the
wire of its first part, and the timer warns that the removed nets are gone (STA-1650).

The check failed at exactly that endpoint::

   func      -43.8  meas_result[10] -> u_cond_unit.result[10]$_DFF_P_/D
   hold at TT: FAIL (func: 1 endpoints below 0, worst -43.8 ps)

The flat figure is worse than the -24.6 ps estimated in the top's own session, because the flat
session clocks the capturing register from the real channel leaves and the joined net's loads see no
wire.

Result on the routed design
---------------------------

=====================  ===========  ==========  ==========  ============================
Run, TT                Endpoints    WNS (ps)    Below 0     Verdict
=====================  ===========  ==========  ==========  ============================
func, routed           63,622       +10.4       0           met
func, three buffers    63,622       -43.8       1           refused, as intended
shift, routed          94,268       -5080.2     39          missed
=====================  ===========  ==========  ==========  ============================

Functional hold is met at TT. The worst endpoint is a scan data pin inside channel 2
(``u_wave_mem.g_bank[3].u_sram.read_data[35]``), with +10.4 ps.

Shift mode misses on 39 endpoints. 37 are the AXI4-Lite inputs into the register file (-32.9 ps at
``s_axil_wstrb[2]``, then the ``s_axil_wdata`` bits) and ``cfg_clk_out`` as data (-27.9 ps), the same
cause as the top's shift-mode hold at SS and FF in ``signoff/pending``: the flow repairs hold in
functional mode only. The worst, -5080.2 ps, is a clock gating check that the timer infers at the
cfg_clk root multiplexer (``_05366_``). Synthesis mapped the ``clock_mux`` there to an OA222 cell,
(A1 + A2)(B1 + B2)(C1 + C2), whose third term is the consensus of the inverted scan leg (C1) and the
divider's output (C2). In shift mode the divider still toggles on scan_clk, so the timer takes its
output as data gating the scan leg. With ``test_mode`` at 1 the cell reduces to the scan leg alone,
since the first term is the scan leg and the consensus term then adds nothing, so the check is false.
The sign-off's shift figures do not show it. It stays listed in ``signoff/pending`` under
``tegmine_awg-hold-tt`` until the shift constraints disable the gating check on that pin, with this
reason, or the multiplexer is mapped without the consensus term.

Unchecked
---------

The flat session's parasitic check counts loaded nets with no parasitics at all. A net whose SPEF
names pins it no longer has, as in the short-path copy, passes it with warnings only.
