source flow/common/flow.tcl
source flow/tegmine_awg/settings.tcl
source flow/tegmine_awg/layout.tcl
load_top_stage 3_pdn

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $channel_keepout_x -halo_width_y $channel_keepout_y \
  -row_min_width $row_min_width -row_min_height $row_min_height
global_connect

save_stage 4_taps
