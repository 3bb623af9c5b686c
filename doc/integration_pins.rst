.. Written by scripts/pin_table.tcl from the routed DEF of run release-1.7 (make pin-table). Do not edit.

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
     - ``core_rst_n``
     - 1
     - M4
     - 105.372
     - 105.372
     - -
   * - west
     - ``scan_in[15:0]``
     - 16
     - M4
     - 105.468
     - 106.908
     - 0.096
   * - west
     - ``scan_en``
     - 1
     - M4
     - 107.004
     - 107.004
     - -
   * - west
     - ``test_mode``
     - 1
     - M4
     - 107.100
     - 107.100
     - -
   * - west
     - ``load_rst_n``
     - 1
     - M4
     - 107.196
     - 107.196
     - -
   * - west
     - ``s_axis_tlast``
     - 1
     - M4
     - 107.292
     - 107.292
     - -
   * - west
     - ``s_axis_tready``
     - 1
     - M4
     - 107.388
     - 107.388
     - -
   * - west
     - ``s_axis_tvalid``
     - 1
     - M4
     - 107.484
     - 107.484
     - -
   * - west
     - ``s_axis_tdata[63:0]``
     - 64
     - M4
     - 107.580
     - 113.628
     - 0.096
   * - west
     - ``cfg_rst_n``
     - 1
     - M4
     - 113.724
     - 113.724
     - -
   * - west
     - ``cfg_clk_out``
     - 1
     - M4
     - 113.820
     - 113.820
     - -
   * - west
     - ``s_axil_rready``
     - 1
     - M4
     - 113.916
     - 113.916
     - -
   * - west
     - ``s_axil_rvalid``
     - 1
     - M4
     - 114.012
     - 114.012
     - -
   * - west
     - ``s_axil_rresp[1:0]``
     - 2
     - M4
     - 114.108
     - 114.204
     - 0.096
   * - west
     - ``s_axil_rdata[31:0]``
     - 32
     - M4
     - 114.300
     - 117.276
     - 0.096
   * - west
     - ``s_axil_arready``
     - 1
     - M4
     - 117.372
     - 117.372
     - -
   * - west
     - ``s_axil_arvalid``
     - 1
     - M4
     - 117.468
     - 117.468
     - -
   * - west
     - ``s_axil_araddr[11:0]``
     - 12
     - M4
     - 117.564
     - 118.620
     - 0.096
   * - west
     - ``s_axil_bready``
     - 1
     - M4
     - 118.716
     - 118.716
     - -
   * - west
     - ``s_axil_bvalid``
     - 1
     - M4
     - 118.812
     - 118.812
     - -
   * - west
     - ``s_axil_bresp[1:0]``
     - 2
     - M4
     - 118.908
     - 119.004
     - 0.096
   * - west
     - ``s_axil_wready``
     - 1
     - M4
     - 119.100
     - 119.100
     - -
   * - west
     - ``s_axil_wvalid``
     - 1
     - M4
     - 119.196
     - 119.196
     - -
   * - west
     - ``s_axil_wstrb[3:0]``
     - 4
     - M4
     - 119.292
     - 119.580
     - 0.096
   * - west
     - ``s_axil_wdata[31:0]``
     - 32
     - M4
     - 119.676
     - 122.652
     - 0.096
   * - west
     - ``s_axil_awready``
     - 1
     - M4
     - 122.748
     - 122.748
     - -
   * - west
     - ``s_axil_awvalid``
     - 1
     - M4
     - 122.844
     - 122.844
     - -
   * - west
     - ``s_axil_awaddr[11:0]``
     - 12
     - M4
     - 122.940
     - 123.996
     - 0.096
   * - west
     - ``scan_clk``
     - 1
     - M4
     - 124.092
     - 124.092
     - -
   * - west
     - ``core_clk``
     - 1
     - M4
     - 124.188
     - 124.188
     - -
   * - west
     - ``load_clk``
     - 1
     - M4
     - 124.284
     - 124.284
     - -
   * - notch, west side
     - ``meas_valid``
     - 1
     - M4
     - 130.044
     - 130.044
     - -
   * - notch, west side
     - ``meas_result[31:16]``
     - 16
     - M4
     - 130.236
     - 133.116
     - 0.192
   * - notch, south side
     - ``meas_result[15:0]``
     - 16
     - M5
     - 238.188
     - 241.068
     - 0.192
   * - east
     - ``scan_out[15:0]``
     - 16
     - M4
     - 123.468
     - 124.908
     - 0.096
   * - south
     - ``dac_data[0:31]``
     - 32
     - M5
     - 16.284
     - 31.164
     - 0.48
   * - south
     - ``dac_valid[0]``
     - 1
     - M5
     - 31.644
     - 31.644
     - -
   * - south
     - ``dac_data[32:63]``
     - 32
     - M5
     - 32.604
     - 47.484
     - 0.48
   * - south
     - ``dac_valid[1]``
     - 1
     - M5
     - 47.964
     - 47.964
     - -
   * - south
     - ``dac_data[64:95]``
     - 32
     - M5
     - 48.924
     - 63.804
     - 0.48
   * - south
     - ``dac_valid[2]``
     - 1
     - M5
     - 64.284
     - 64.284
     - -
   * - south
     - ``dac_data[96:127]``
     - 32
     - M5
     - 65.244
     - 80.124
     - 0.48
   * - south
     - ``dac_valid[3]``
     - 1
     - M5
     - 80.604
     - 80.604
     - -
   * - south
     - ``dac_data[128:159]``
     - 32
     - M5
     - 111.420
     - 126.300
     - 0.48
   * - south
     - ``dac_valid[4]``
     - 1
     - M5
     - 126.780
     - 126.780
     - -
   * - south
     - ``dac_data[160:191]``
     - 32
     - M5
     - 190.140
     - 205.020
     - 0.48
   * - south
     - ``dac_valid[5]``
     - 1
     - M5
     - 205.500
     - 205.500
     - -
