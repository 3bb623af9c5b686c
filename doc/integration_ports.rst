.. Written by scripts/port_table.tcl from the flat port timing of run release 1.1 (design of commit 9086fea) (make port-table).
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
     - 173.6
     - 293.6
   * - AXI4-Lite inputs
     - SS
     - core_clk
     - 178.5
     - 334.5
   * - AXI4-Stream inputs
     - SS
     - load_clk
     - -202.1
     - -39.4
   * - DAC buses
     - SS
     - core_clk
     - 659.6
     - 532.5
   * - AXI4-Lite outputs
     - SS
     - core_clk
     - 744.3
     - 493.0
   * - AXI4-Stream ready
     - SS
     - load_clk
     - 336.0
     - 284.3
   * - Measurement bus
     - TT
     - core_clk
     - 175.8
     - 258.7
   * - AXI4-Lite inputs
     - TT
     - core_clk
     - 162.2
     - 270.1
   * - AXI4-Stream inputs
     - TT
     - load_clk
     - -114.9
     - -13.3
   * - DAC buses
     - TT
     - core_clk
     - 501.1
     - 409.2
   * - AXI4-Lite outputs
     - TT
     - core_clk
     - 540.0
     - 372.1
   * - AXI4-Stream ready
     - TT
     - load_clk
     - 243.2
     - 208.5
   * - Measurement bus
     - FF
     - core_clk
     - 175.7
     - 245.3
   * - AXI4-Lite inputs
     - FF
     - core_clk
     - 152.1
     - 235.8
   * - AXI4-Stream inputs
     - FF
     - load_clk
     - -68.6
     - 8.9
   * - DAC buses
     - FF
     - core_clk
     - 415.6
     - 342.2
   * - AXI4-Lite outputs
     - FF
     - core_clk
     - 427.0
     - 306.2
   * - AXI4-Stream ready
     - FF
     - load_clk
     - 193.9
     - 166.8
