source flow/common/flow.tcl
source flow/awg_channel/settings.tcl

load_stage 3_pdn

# taps stand at most the tap distance apart in each row, and the row pieces beside the macros, only as
# wide as the engine column, get their own. The taps serve as end caps too.
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
    -halo_width_x $macro_keepout -halo_width_y $macro_keepout
global_connect

save_stage 4_taps
