# Floorplan, macros, pins, taps and scan flops

source $::env(FLOW_DIR)/settings.tcl
if {[info exists ::env(FLOW_LEVEL_SETTINGS)]} {
    source $::env(FLOW_LEVEL_SETTINGS)
}
read_libraries
read_verilog $::env(FLOW_NETLIST)
link_design $::env(FLOW_TOP)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# area of the netlist, with the scan flops it will hold
proc master_area {master} {
    global dbu
    expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}
}
set cell_area 0.0
set macro_area 0.0
set scan_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(L|R|SL)$} [$master getName] -> drive flavour]} {
        set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
        set scan_area [expr {$scan_area + [master_area $scan_master] - [master_area $master]}]
    }
}

# Taps stand at the row ends and about every tap distance along each row.
set tap_area [master_area [$db findMaster $tap_master]]
proc tap_estimate {core_width core_height} {
    global row_height tap_distance tap_area
    expr {$core_height / $row_height * (4 + $core_width / $tap_distance) * $tap_area}
}

# A die height of 2 margins plus whole rows gives a 1.6 die whose core holds
# whole rows and whole sites (48 + 8 k sites for k rows).
set total [expr {$cell_area + $scan_area + $macro_area}]
if {[llength $frozen_die]} {
    lassign $frozen_die die_width die_height
} else {
    set rows [expr {int(0.9 * sqrt($total / $target_utilization / $die_aspect) / $row_height)}]
    while 1 {
        set die_height [expr {2 * $core_margin + $rows * $row_height}]
        set die_width [expr {$die_aspect * $die_height}]
        set core_width [expr {$die_width - 2 * $core_margin}]
        set core_height [expr {$die_height - 2 * $core_margin}]
        set used [expr {$total + [tap_estimate $core_width $core_height]}]
        if {$used <= $target_utilization * $core_width * $core_height} break
        incr rows
    }
    set die_width [format %.3f $die_width]
    set die_height [format %.3f $die_height]
}
initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

source $::env(FLOW_DIR)/macros.tcl
source $::env(FLOW_DIR)/pins.tcl

# taps, with rows cut to the macro halos
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

source $::env(FLOW_DIR)/scan_swap.tcl

# figures
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set placed_area 0.0
set tap_count 0
foreach inst [$block getInsts] {
    set placed_area [expr {$placed_area + [master_area [$inst getMaster]]}]
    if {[[$inst getMaster] getName] eq $tap_master} {
        incr tap_count
    }
}
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height \
    [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
puts [format "floorplan: cells %.1f um2 (scan flops %.1f more), macros %.1f um2, %d taps and end caps" \
    $cell_area $scan_area $macro_area $tap_count]
puts [format "floorplan: utilization %.2f%%" [expr {100 * $placed_area / $core_area}]]

write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
