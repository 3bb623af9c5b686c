.. Written by scripts/pin_table.tcl from the routed DEF of run 33f8daa (make pin-table). Do not edit.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Count
     - Layer
     - From (um)
     - To (um)
     - Pitch (um)
   * - west
     - ``core_clk``
     - 1
     - M4
     - 122.124
     - 122.124
     - -
   * - west
     - ``core_rst_n``
     - 1
     - M4
     - 122.268
     - 122.268
     - -
   * - west
     - ``scan_clk``
     - 1
     - M4
     - 122.412
     - 122.412
     - -
   * - west
     - ``scan_in[15:0]``
     - 16
     - M4
     - 122.556
     - 124.716
     - 0.144
   * - west
     - ``scan_en``
     - 1
     - M4
     - 124.860
     - 124.860
     - -
   * - west
     - ``test_mode``
     - 1
     - M4
     - 125.004
     - 125.004
     - -
   * - west
     - ``load_rst_n``
     - 1
     - M4
     - 125.148
     - 125.148
     - -
   * - west
     - ``load_clk``
     - 1
     - M4
     - 125.292
     - 125.292
     - -
   * - west
     - ``s_axis_tlast``
     - 1
     - M4
     - 125.436
     - 125.436
     - -
   * - west
     - ``s_axis_tready``
     - 1
     - M4
     - 125.580
     - 125.580
     - -
   * - west
     - ``s_axis_tvalid``
     - 1
     - M4
     - 125.724
     - 125.724
     - -
   * - west
     - ``s_axis_tdata[63:0]``
     - 64
     - M4
     - 125.868
     - 134.940
     - 0.144
   * - west
     - ``cfg_rst_n``
     - 1
     - M4
     - 135.084
     - 135.084
     - -
   * - west
     - ``cfg_clk_out``
     - 1
     - M4
     - 135.228
     - 135.228
     - -
   * - west
     - ``s_axil_rready``
     - 1
     - M4
     - 135.372
     - 135.372
     - -
   * - west
     - ``s_axil_rvalid``
     - 1
     - M4
     - 135.516
     - 135.516
     - -
   * - west
     - ``s_axil_rresp[1:0]``
     - 2
     - M4
     - 135.660
     - 135.804
     - 0.144
   * - west
     - ``s_axil_rdata[31:0]``
     - 32
     - M4
     - 135.948
     - 140.412
     - 0.144
   * - west
     - ``s_axil_arready``
     - 1
     - M4
     - 140.556
     - 140.556
     - -
   * - west
     - ``s_axil_arvalid``
     - 1
     - M4
     - 140.700
     - 140.700
     - -
   * - west
     - ``s_axil_araddr[11:0]``
     - 12
     - M4
     - 140.844
     - 142.428
     - 0.144
   * - west
     - ``s_axil_bready``
     - 1
     - M4
     - 142.572
     - 142.572
     - -
   * - west
     - ``s_axil_bvalid``
     - 1
     - M4
     - 142.716
     - 142.716
     - -
   * - west
     - ``s_axil_bresp[1:0]``
     - 2
     - M4
     - 142.860
     - 143.004
     - 0.144
   * - west
     - ``s_axil_wready``
     - 1
     - M4
     - 143.148
     - 143.148
     - -
   * - west
     - ``s_axil_wvalid``
     - 1
     - M4
     - 143.292
     - 143.292
     - -
   * - west
     - ``s_axil_wstrb[3:0]``
     - 4
     - M4
     - 143.436
     - 143.868
     - 0.144
   * - west
     - ``s_axil_wdata[31:0]``
     - 32
     - M4
     - 144.012
     - 148.476
     - 0.144
   * - west
     - ``s_axil_awready``
     - 1
     - M4
     - 148.620
     - 148.620
     - -
   * - west
     - ``s_axil_awvalid``
     - 1
     - M4
     - 148.764
     - 148.764
     - -
   * - west
     - ``s_axil_awaddr[11:0]``
     - 12
     - M4
     - 148.908
     - 150.492
     - 0.144
   * - notch, west side
     - ``meas_valid``
     - 1
     - M4
     - 125.484
     - 125.484
     - -
   * - notch, west side
     - ``meas_result[31:16]``
     - 16
     - M4
     - 125.676
     - 128.556
     - 0.192
   * - notch, south side
     - ``meas_result[15:0]``
     - 16
     - M5
     - 85.692
     - 88.572
     - 0.192
   * - east
     - ``scan_out[0:15]``
     - 16
     - M4
     - 1.884
     - 4.764
     - 0.192
   * - south
     - ``dac_data[0:31]``
     - 32
     - M5
     - 4.188
     - 60.732
     - 1.824
   * - south
     - ``dac_valid[0]``
     - 1
     - M5
     - 62.556
     - 62.556
     - -
   * - south
     - ``dac_data[32:63]``
     - 32
     - M5
     - 87.708
     - 144.252
     - 1.824
   * - south
     - ``dac_valid[1]``
     - 1
     - M5
     - 146.076
     - 146.076
     - -
   * - south
     - ``dac_data[64:95]``
     - 32
     - M5
     - 171.228
     - 227.772
     - 1.824
   * - south
     - ``dac_valid[2]``
     - 1
     - M5
     - 229.596
     - 229.596
     - -
   * - south
     - ``dac_data[96:127]``
     - 32
     - M5
     - 254.748
     - 311.292
     - 1.824
   * - south
     - ``dac_valid[3]``
     - 1
     - M5
     - 313.116
     - 313.116
     - -
   * - south
     - ``dac_data[128:159]``
     - 32
     - M5
     - 338.268
     - 394.812
     - 1.824
   * - south
     - ``dac_valid[4]``
     - 1
     - M5
     - 396.636
     - 396.636
     - -
   * - south
     - ``dac_data[160:191]``
     - 32
     - M5
     - 421.788
     - 478.332
     - 1.824
   * - south
     - ``dac_valid[5]``
     - 1
     - M5
     - 480.156
     - 480.156
     - -
