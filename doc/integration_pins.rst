.. Written by scripts/pin_table.tcl from the routed DEF of run 0ae4e4a (make pin-table). Do not edit.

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
     - ``scan_clk``
     - 1
     - M4
     - 121.404
     - 121.404
     - -
   * - west
     - ``core_clk``
     - 1
     - M4
     - 121.500
     - 121.500
     - -
   * - west
     - ``load_clk``
     - 1
     - M4
     - 121.596
     - 121.596
     - -
   * - west
     - ``core_rst_n``
     - 1
     - M4
     - 124.572
     - 124.572
     - -
   * - west
     - ``scan_in[15:0]``
     - 16
     - M4
     - 124.668
     - 126.108
     - 0.096
   * - west
     - ``scan_en``
     - 1
     - M4
     - 126.204
     - 126.204
     - -
   * - west
     - ``test_mode``
     - 1
     - M4
     - 126.300
     - 126.300
     - -
   * - west
     - ``load_rst_n``
     - 1
     - M4
     - 126.396
     - 126.396
     - -
   * - west
     - ``s_axis_tlast``
     - 1
     - M4
     - 126.492
     - 126.492
     - -
   * - west
     - ``s_axis_tready``
     - 1
     - M4
     - 126.588
     - 126.588
     - -
   * - west
     - ``s_axis_tvalid``
     - 1
     - M4
     - 126.684
     - 126.684
     - -
   * - west
     - ``s_axis_tdata[63:0]``
     - 64
     - M4
     - 126.780
     - 132.828
     - 0.096
   * - west
     - ``cfg_rst_n``
     - 1
     - M4
     - 132.924
     - 132.924
     - -
   * - west
     - ``cfg_clk_out``
     - 1
     - M4
     - 133.020
     - 133.020
     - -
   * - west
     - ``s_axil_rready``
     - 1
     - M4
     - 133.116
     - 133.116
     - -
   * - west
     - ``s_axil_rvalid``
     - 1
     - M4
     - 133.212
     - 133.212
     - -
   * - west
     - ``s_axil_rresp[1:0]``
     - 2
     - M4
     - 133.308
     - 133.404
     - 0.096
   * - west
     - ``s_axil_rdata[31:0]``
     - 32
     - M4
     - 133.500
     - 136.476
     - 0.096
   * - west
     - ``s_axil_arready``
     - 1
     - M4
     - 136.572
     - 136.572
     - -
   * - west
     - ``s_axil_arvalid``
     - 1
     - M4
     - 136.668
     - 136.668
     - -
   * - west
     - ``s_axil_araddr[11:0]``
     - 12
     - M4
     - 136.764
     - 137.820
     - 0.096
   * - west
     - ``s_axil_bready``
     - 1
     - M4
     - 137.916
     - 137.916
     - -
   * - west
     - ``s_axil_bvalid``
     - 1
     - M4
     - 138.012
     - 138.012
     - -
   * - west
     - ``s_axil_bresp[1:0]``
     - 2
     - M4
     - 138.108
     - 138.204
     - 0.096
   * - west
     - ``s_axil_wready``
     - 1
     - M4
     - 138.300
     - 138.300
     - -
   * - west
     - ``s_axil_wvalid``
     - 1
     - M4
     - 138.396
     - 138.396
     - -
   * - west
     - ``s_axil_wstrb[3:0]``
     - 4
     - M4
     - 138.492
     - 138.780
     - 0.096
   * - west
     - ``s_axil_wdata[31:0]``
     - 32
     - M4
     - 138.876
     - 141.852
     - 0.096
   * - west
     - ``s_axil_awready``
     - 1
     - M4
     - 141.948
     - 141.948
     - -
   * - west
     - ``s_axil_awvalid``
     - 1
     - M4
     - 142.044
     - 142.044
     - -
   * - west
     - ``s_axil_awaddr[11:0]``
     - 12
     - M4
     - 142.140
     - 143.196
     - 0.096
   * - notch, west side
     - ``meas_valid``
     - 1
     - M4
     - 124.908
     - 124.908
     - -
   * - notch, west side
     - ``meas_result[31:16]``
     - 16
     - M4
     - 125.100
     - 127.980
     - 0.192
   * - notch, south side
     - ``meas_result[15:0]``
     - 16
     - M5
     - 80.940
     - 83.820
     - 0.192
   * - east
     - ``scan_out[15:0]``
     - 16
     - M4
     - 120.780
     - 122.220
     - 0.096
   * - south
     - ``dac_data[0:31]``
     - 32
     - M5
     - 4.092
     - 56.172
     - 1.68
   * - south
     - ``dac_valid[0]``
     - 1
     - M5
     - 57.852
     - 57.852
     - -
   * - south
     - ``dac_data[32:63]``
     - 32
     - M5
     - 82.812
     - 134.892
     - 1.68
   * - south
     - ``dac_valid[1]``
     - 1
     - M5
     - 136.572
     - 136.572
     - -
   * - south
     - ``dac_data[64:95]``
     - 32
     - M5
     - 161.532
     - 213.612
     - 1.68
   * - south
     - ``dac_valid[2]``
     - 1
     - M5
     - 215.292
     - 215.292
     - -
   * - south
     - ``dac_data[96:127]``
     - 32
     - M5
     - 240.252
     - 292.332
     - 1.68
   * - south
     - ``dac_valid[3]``
     - 1
     - M5
     - 294.012
     - 294.012
     - -
   * - south
     - ``dac_data[128:159]``
     - 32
     - M5
     - 318.972
     - 371.052
     - 1.68
   * - south
     - ``dac_valid[4]``
     - 1
     - M5
     - 372.732
     - 372.732
     - -
   * - south
     - ``dac_data[160:191]``
     - 32
     - M5
     - 397.692
     - 449.772
     - 1.68
   * - south
     - ``dac_valid[5]``
     - 1
     - M5
     - 451.452
     - 451.452
     - -
