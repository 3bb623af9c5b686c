.. Written by scripts/port_table.tcl from the flat port timing of run 4d66055 (make port-table).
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
     - 164.9
     - 281.1
   * - AXI4-Lite inputs
     - SS
     - core_clk
     - 165.5
     - 328.4
   * - AXI4-Stream inputs
     - SS
     - load_clk
     - -80.7
     - 48.9
   * - DAC buses
     - SS
     - core_clk
     - 655.9
     - 535.0
   * - AXI4-Lite outputs
     - SS
     - core_clk
     - 737.9
     - 515.2
   * - AXI4-Stream ready
     - SS
     - load_clk
     - 375.9
     - 320.8
   * - Measurement bus
     - TT
     - core_clk
     - 163.5
     - 244.2
   * - AXI4-Lite inputs
     - TT
     - core_clk
     - 154.5
     - 268.7
   * - AXI4-Stream inputs
     - TT
     - load_clk
     - -37.6
     - 52.4
   * - DAC buses
     - TT
     - core_clk
     - 491.0
     - 406.0
   * - AXI4-Lite outputs
     - TT
     - core_clk
     - 536.0
     - 385.2
   * - AXI4-Stream ready
     - TT
     - load_clk
     - 270.0
     - 232.7
   * - Measurement bus
     - FF
     - core_clk
     - 161.9
     - 228.6
   * - AXI4-Lite inputs
     - FF
     - core_clk
     - 148.1
     - 237.2
   * - AXI4-Stream inputs
     - FF
     - load_clk
     - -13.0
     - 55.4
   * - DAC buses
     - FF
     - core_clk
     - 402.6
     - 335.5
   * - AXI4-Lite outputs
     - FF
     - core_clk
     - 426.3
     - 314.2
   * - AXI4-Stream ready
     - FF
     - load_clk
     - 213.5
     - 183.9
