source flow/common/flow.tcl
source flow/tegmine_awg/settings.tcl
source flow/tegmine_awg/layout.tcl
load_top_stage 3_pdn

# The rows were cut around the channels at the floorplan. The tap cell command cuts them again with any
# halo it is given, and would take out the port band under the channel row, so it gets none.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x 0 -halo_width_y 0 -row_min_width $row_min_width -row_min_height $row_min_height
global_connect

save_stage 4_taps
