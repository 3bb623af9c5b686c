.. Written by scripts/port_table.tcl from the flat port timing of run 1166589 (make port-table).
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
     - 37.2
     - 212.7
   * - AXI4-Lite inputs
     - SS
     - core_clk
     - 88.1
     - 254.8
   * - AXI4-Stream inputs
     - SS
     - load_clk
     - -112.3
     - 23.9
   * - DAC buses
     - SS
     - core_clk
     - 642.2
     - 420.5
   * - AXI4-Lite outputs
     - SS
     - core_clk
     - 626.0
     - 457.2
   * - AXI4-Stream ready
     - SS
     - load_clk
     - 284.6
     - 233.1
   * - Measurement bus
     - TT
     - core_clk
     - 61.1
     - 178.2
   * - AXI4-Lite inputs
     - TT
     - core_clk
     - 77.2
     - 188.1
   * - AXI4-Stream inputs
     - TT
     - load_clk
     - -60.8
     - 32.8
   * - DAC buses
     - TT
     - core_clk
     - 501.9
     - 322.7
   * - AXI4-Lite outputs
     - TT
     - core_clk
     - 436.7
     - 324.5
   * - AXI4-Stream ready
     - TT
     - load_clk
     - 208.4
     - 173.7
   * - Measurement bus
     - FF
     - core_clk
     - 77.0
     - 165.2
   * - AXI4-Lite inputs
     - FF
     - core_clk
     - 65.6
     - 150.9
   * - AXI4-Stream inputs
     - FF
     - load_clk
     - -33.4
     - 40.1
   * - DAC buses
     - FF
     - core_clk
     - 426.7
     - 270.6
   * - AXI4-Lite outputs
     - FF
     - core_clk
     - 328.2
     - 247.4
   * - AXI4-Stream ready
     - FF
     - load_clk
     - 167.0
     - 140.9
