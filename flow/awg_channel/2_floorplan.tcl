source flow/common/flow.tcl
source flow/common/pins.tcl
source flow/awg_channel/settings.tcl

read_libraries SS
read_verilog $build_dir/1_synth.v
link_design awg_channel
read_sdc $build_dir/1_synth.sdc
source $::env(SET_RC)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { expr {double($value) / $::dbu} }

# cell and macro area, flops counted at the size of their scan twins
set cell_area 0.0
set macro_area 0.0
set banks {}
set descriptor {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        switch [$master getName] {
            fakeram_256x64 { lappend banks [$inst getName] }
            fakeram7_128x64 { lappend descriptor [$inst getName] }
        }
        continue
    }
    foreach {flop twin} $scan_flop_twins {
        if {[string match "${flop}_*" [$master getName]]} {
            set twin_master [$db findMaster [string map [list $flop $twin] [$master getName]]]
            set area [expr {[microns [$twin_master getWidth]] * [microns [$twin_master getHeight]]}]
        }
    }
    set cell_area [expr {$cell_area + $area}]
}
set banks [lsort -dictionary $banks]
if {[llength $banks] != 4 || [llength $descriptor] != 1} {
    error "expected four waveform banks and one descriptor SRAM, found [llength $banks] and [llength $descriptor]"
}

# outline
foreach lib [$db getLibs] {
    if {[set site_master [$lib findSite $site]] ne "NULL"} break
}
set site_width [microns [$site_master getWidth]]
set row_height [microns [$site_master getHeight]]
set core_height [expr {$core_rows * $row_height}]
set core_width [expr {($cell_area + $macro_area) / $core_utilization / $core_height}]
set core_sites [expr {int(ceil($core_width / $site_width))}]
set core_width [expr {$core_sites * $site_width}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um at %.1f%%" \
    $cell_area $macro_area $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# a margin of two rows keeps the M5 straps off the edge, where the north and south pins stand on M5.
set margin [expr {2 * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(TRACKS)
run_hook tracks

# macro corners go on a grid of 2.16 um, which holds both the rows (0.27 um) and the M4 tracks (0.048 um)
# that the SRAM pins lie on. Each column hangs from the north edge of the core.
set macro_grid 2.16
proc snap_down {value grid} { expr {floor($value / $grid + 1e-9) * $grid} }

proc place_column {names x orientation} {
    set top [expr {$::margin + $::core_height}]
    foreach name $names {
        set master [[[ord::get_db_block] findInst $name] getMaster]
        set height [microns [$master getHeight]]
        set y [snap_down [expr {$top - $height}] $::macro_grid]
        place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
        set top [expr {$y - $::macro_keepout}]
    }
}

# banks 0 and 1 on the west edge with their pins facing east, banks 2 and 3 and the descriptor SRAM on the
# east edge with their pins facing west, so that the sequence engine between them reaches all five
set macro_width [microns [[[$block findInst [lindex $banks 0]] getMaster] getWidth]]
set west_x $margin
set east_x [expr {$margin + [snap_down [expr {$core_width - $macro_width}] $site_width]}]
place_column [lrange $banks 0 1] $west_x MY
place_column [concat [lrange $banks 2 3] $descriptor] $east_x R0

foreach name [concat $banks $descriptor] {
    set inst [$block findInst $name]
    $inst setPlacementStatus FIRM
    set halo [expr {round($macro_keepout * $dbu)}]
    odb::dbBox_create $inst $halo $halo $halo $halo
}
cut_rows -halo_width_x $macro_keepout -halo_width_y $macro_keepout

# pins
set column_low [expr {$west_x + $macro_width + $macro_keepout}]
set column_high [expr {$east_x - $macro_keepout}]
set north [concat \
    [bus_bits {wr_data[*]}] [bus_bits {wr_addr[*]}] wr_mem wr_valid wr_credit wr_idle \
    rst_n test_mode scan_en \
    ctl_start ctl_stop [bus_bits {ctl_start_ptr[*]}] sts_running sts_error cond_valid cond_bit]

# core_clk goes in the middle of the north edge, straight above the register column, which keeps the
# tree's first wire short
set north [linsert $north [expr {[llength $north] / 2}] core_clk]
spread_pins $north north $pin_layer_vertical $column_low $column_high

set south [concat [bus_bits {dac_data[*]}] dac_valid]
spread_pins $south south $pin_layer_vertical $margin $column_high

# scan ports below the lowest macro of each side
set west_top [microns [[[$block findInst [lindex $banks 1]] getBBox] yMin]]
set east_top [microns [[[$block findInst $descriptor] getBBox] yMin]]
spread_pins [bus_bits {scan_in[*]}] west $pin_layer_horizontal $margin [expr {$west_top - $macro_keepout}]
spread_pins [bus_bits {scan_out[*]}] east $pin_layer_horizontal $margin [expr {$east_top - 0.5}]

save_stage 2_floorplan
