.. Written by scripts/port_table.tcl from the flat port timing of run aaf9829 (make port-table).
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
     - 36.9
     - 213.0
   * - AXI4-Lite inputs
     - SS
     - cfg_clk_out
     - -283.3
     - -157.1
   * - AXI4-Stream inputs
     - SS
     - load_clk
     - -112.4
     - 24.1
   * - DAC buses
     - SS
     - core_clk
     - 642.6
     - 420.3
   * - AXI4-Lite outputs
     - SS
     - cfg_clk_out
     - 214.1
     - 79.0
   * - AXI4-Stream ready
     - SS
     - load_clk
     - 285.1
     - 233.0
   * - Measurement bus
     - TT
     - core_clk
     - 60.9
     - 178.3
   * - AXI4-Lite inputs
     - TT
     - cfg_clk_out
     - -194.6
     - -112.8
   * - AXI4-Stream inputs
     - TT
     - load_clk
     - -60.9
     - 33.0
   * - DAC buses
     - TT
     - core_clk
     - 502.0
     - 322.7
   * - AXI4-Lite outputs
     - TT
     - cfg_clk_out
     - 135.8
     - 47.2
   * - AXI4-Stream ready
     - TT
     - load_clk
     - 208.7
     - 173.7
   * - Measurement bus
     - FF
     - core_clk
     - 76.9
     - 165.3
   * - AXI4-Lite inputs
     - FF
     - cfg_clk_out
     - -147.8
     - -83.4
   * - AXI4-Stream inputs
     - FF
     - load_clk
     - -33.4
     - 40.2
   * - DAC buses
     - FF
     - core_clk
     - 426.8
     - 270.5
   * - AXI4-Lite outputs
     - FF
     - cfg_clk_out
     - 92.1
     - 29.3
   * - AXI4-Stream ready
     - FF
     - load_clk
     - 167.2
     - 140.9
