.. Written by scripts/scan_table.tcl from the stitching reports of run release-1.7 (make scan-table).
   Do not edit.

.. list-table::
   :header-rows: 1

   * - Chain
     - Top flops
     - Top lockup latches
     - Flops a channel
     - Channel lockup latches
     - Shift cycles
   * - 0
     - 140
     - 2
     - 292
     - 6
     - 1892
   * - 1
     - 143
     - 2
     - 292
     - 6
     - 1895
   * - 2
     - 143
     - 2
     - 292
     - 6
     - 1895
   * - 3
     - 141
     - 2
     - 292
     - 6
     - 1893
   * - 4
     - 143
     - 2
     - 292
     - 6
     - 1895
   * - 5
     - 143
     - 2
     - 292
     - 6
     - 1895
   * - 6
     - 141
     - 2
     - 292
     - 6
     - 1893
   * - 7
     - 143
     - 2
     - 293
     - 6
     - 1901
   * - 8
     - 142
     - 2
     - 292
     - 6
     - 1894
   * - 9
     - 141
     - 2
     - 292
     - 6
     - 1893
   * - 10
     - 143
     - 2
     - 292
     - 6
     - 1895
   * - 11
     - 143
     - 2
     - 292
     - 6
     - 1895
   * - 12
     - 141
     - 2
     - 292
     - 6
     - 1893
   * - 13
     - 143
     - 2
     - 292
     - 6
     - 1895
   * - 14
     - 143
     - 2
     - 292
     - 6
     - 1895
   * - 15
     - 143
     - 2
     - 293
     - 6
     - 1901
