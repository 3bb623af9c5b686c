.. Written by scripts/port_table.tcl from the flat port timing of run ff5fd85 (make port-table).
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
     - 109.8
     - 240.0
   * - AXI4-Lite inputs
     - SS
     - core_clk
     - 96.2
     - 269.7
   * - AXI4-Stream inputs
     - SS
     - load_clk
     - -130.9
     - 35.4
   * - DAC buses
     - SS
     - core_clk
     - 644.9
     - 523.3
   * - AXI4-Lite outputs
     - SS
     - core_clk
     - 730.9
     - 554.2
   * - AXI4-Stream ready
     - SS
     - load_clk
     - 385.3
     - 322.0
   * - Measurement bus
     - TT
     - core_clk
     - 123.2
     - 206.3
   * - AXI4-Lite inputs
     - TT
     - core_clk
     - 107.1
     - 228.5
   * - AXI4-Stream inputs
     - TT
     - load_clk
     - -67.4
     - 43.0
   * - DAC buses
     - TT
     - core_clk
     - 481.5
     - 396.0
   * - AXI4-Lite outputs
     - TT
     - core_clk
     - 533.0
     - 412.6
   * - AXI4-Stream ready
     - TT
     - load_clk
     - 273.8
     - 233.9
   * - Measurement bus
     - FF
     - core_clk
     - 129.2
     - 195.3
   * - AXI4-Lite inputs
     - FF
     - core_clk
     - 114.3
     - 207.9
   * - AXI4-Stream inputs
     - FF
     - load_clk
     - -32.9
     - 50.1
   * - DAC buses
     - FF
     - core_clk
     - 393.1
     - 326.2
   * - AXI4-Lite outputs
     - FF
     - core_clk
     - 423.3
     - 335.3
   * - AXI4-Stream ready
     - FF
     - load_clk
     - 212.3
     - 184.4
