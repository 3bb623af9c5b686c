.. Written by scripts/port_table.tcl from the flat port timing of run 33f8daa (make port-table).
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
     - 164.7
     - 373.3
   * - AXI4-Lite inputs
     - SS
     - core_clk
     - 219.9
     - 459.1
   * - AXI4-Stream inputs
     - SS
     - load_clk
     - 185.3
     - 369.2
   * - DAC buses
     - SS
     - core_clk
     - 738.5
     - 603.7
   * - AXI4-Lite outputs
     - SS
     - core_clk
     - 814.4
     - 565.9
   * - AXI4-Stream ready
     - SS
     - load_clk
     - 710.2
     - 611.3
   * - Measurement bus
     - TT
     - core_clk
     - 183.9
     - 326.1
   * - AXI4-Lite inputs
     - TT
     - core_clk
     - 198.9
     - 363.3
   * - AXI4-Stream inputs
     - TT
     - load_clk
     - 179.2
     - 303.7
   * - DAC buses
     - TT
     - core_clk
     - 563.7
     - 462.7
   * - AXI4-Lite outputs
     - TT
     - core_clk
     - 595.7
     - 431.0
   * - AXI4-Stream ready
     - TT
     - load_clk
     - 531.9
     - 462.7
   * - Measurement bus
     - FF
     - core_clk
     - 193.9
     - 305.0
   * - AXI4-Lite inputs
     - FF
     - core_clk
     - 188.1
     - 314.5
   * - AXI4-Stream inputs
     - FF
     - load_clk
     - 174.2
     - 271.0
   * - DAC buses
     - FF
     - core_clk
     - 470.7
     - 386.4
   * - AXI4-Lite outputs
     - FF
     - core_clk
     - 477.1
     - 357.8
   * - AXI4-Stream ready
     - FF
     - load_clk
     - 434.0
     - 380.3
