# Power grid of the two-table derivative: the block's grid, with pairs added
# below M9 where this level's drop map asks for them

source $::env(FLOW_DIR)/eco_settings.tcl
source flow/h2/settings.tcl
read_kit_corner_libraries
read_db $::env(FLOW_IN).odb

# The platform gives M8 and M9 no resistance, which stops the drop analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

proc strap {grid layer settings} {
    add_pdn_stripe -grid $grid -layer $layer -width [dict get $settings width] \
        -spacing [dict get $settings spacing] -pitch [dict get $settings pitch] \
        -offset [dict get $settings offset]
}

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
strap core M5 $strap_m5
strap core M6 $strap_m6
strap core M7 $strap_m7
strap core M8 $mesh_m8
strap core M9 $mesh_m9
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# Pitches that keep the V6 and V8 cuts apart, which the default arrays
# place too close for the rule deck.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# straps added where the drop peaks, each set of a few pairs
# from its offset
foreach {layer settings} $h2_straps {
    add_pdn_stripe -grid core -layer $layer -width [dict get $settings width] \
        -spacing [dict get $settings spacing] -pitch [dict get $settings pitch] \
        -offset [dict get $settings offset] -number_of_straps [dict get $settings count]
}

# The M5 straps of the core grid run over the SRAMs, whose supply stripes are
# horizontal M4; this grid drops the vias between them.
define_pdn_grid -name srams -macro -cells {fakeram.*} -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid srams -layers {M4 M5}

pdngen

# every SRAM supply pin reaches the grid
set block [ord::get_db_block]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set vias {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} continue
            set via [$box getTechVia]
            if {$via eq "NULL"} {
                set via [$box getBlockVia]
            }
            if {[[$via getBottomLayer] getName] eq "M4"} {
                lappend vias [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            }
        }
    }
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set outline [$inst getBBox]
        set count 0
        foreach point $vias {
            lassign $point x y
            if {$x >= [$outline xMin] && $x <= [$outline xMax] && $y >= [$outline yMin] && $y <= [$outline yMax]} {
                incr count
            }
        }
        if {$count == 0} {
            error "[$inst getName] has no $net_name via from M4"
        }
        dict lappend via_counts $net_name $count
    }
    puts "grid: $net_name M4 vias per SRAM [tcl::mathfunc::min {*}[dict get $via_counts $net_name]] to [tcl::mathfunc::max {*}[dict get $via_counts $net_name]]"
}
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(FLOW_OUT).odb
