.. Written by scripts/port_table.tcl from the flat port timing of run release-1.7 (make port-table).
   Do not edit.

.. list-table::
   :header-rows: 1

   * - Interface
     - Corner
     - Clock pin
     - Latest arrival or output (ps)
     - Hold until or earliest output (ps)
   * - Measurement bus
     - SS
     - core_clk
     - 22.6
     - 175.6
   * - AXI4-Lite inputs
     - SS
     - cfg_clk_out
     - -248.7
     - -121.6
   * - AXI4-Stream inputs
     - SS
     - load_clk
     - -69.9
     - 63.9
   * - DAC buses
     - SS
     - core_clk
     - 607.6
     - 391.6
   * - AXI4-Lite outputs
     - SS
     - cfg_clk_out
     - 231.6
     - 87.3
   * - AXI4-Stream ready
     - SS
     - load_clk
     - 316.9
     - 253.7
   * - Measurement bus
     - TT
     - core_clk
     - 48.1
     - 149.0
   * - AXI4-Lite inputs
     - TT
     - cfg_clk_out
     - -169.1
     - -85.0
   * - AXI4-Stream inputs
     - TT
     - load_clk
     - -34.7
     - 55.9
   * - DAC buses
     - TT
     - core_clk
     - 471.4
     - 297.4
   * - AXI4-Lite outputs
     - TT
     - cfg_clk_out
     - 149.2
     - 53.8
   * - AXI4-Stream ready
     - TT
     - load_clk
     - 224.4
     - 184.3
   * - Measurement bus
     - FF
     - core_clk
     - 61.2
     - 139.1
   * - AXI4-Lite inputs
     - FF
     - cfg_clk_out
     - -128.0
     - -62.6
   * - AXI4-Stream inputs
     - FF
     - load_clk
     - -17.1
     - 54.8
   * - DAC buses
     - FF
     - core_clk
     - 397.3
     - 246.6
   * - AXI4-Lite outputs
     - FF
     - cfg_clk_out
     - 104.0
     - 34.8
   * - AXI4-Stream ready
     - FF
     - load_clk
     - 174.1
     - 145.5
