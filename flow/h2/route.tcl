# Detailed route of signals and clocks, below the M8 and M9 supply mesh (two-table derivative)

source $::env(FLOW_DIR)/eco_settings.tcl
source flow/h2/settings.tcl
source $::env(FLOW_DIR)/figures.tcl
source $::env(FLOW_DIR)/eco_procs.tcl
source flow/grade/figures.tcl
source flow/h2/stages.tcl
read_kit_corner_libraries
read_db $::env(FLOW_IN).odb
source $kit_dir/setRC.tcl
set_dont_use $h2_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
set reports $::env(FLOW_REPORTS)
set block [ord::get_db_block]

# The port delays follow the built tree, so the wires come first.
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $reports/route_drc.rpt -verbose 1

# Hold is repaired once more on the extracted wires, since the routed
# estimates put short nets about 5 ps slower than the extraction does.
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $::env(FLOW_OUT).spef
foreach corner [dict keys $corners] {
    read_spef -corner $corner $::env(FLOW_OUT).spef
}
read_sdc $::env(FLOW_SDC)
timing_figures route_first
group_figures route_first

# each net's pins and where their cells stand
proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set places {}
        foreach iterm [$net getITerms] {
            lappend places [[$iterm getInst] getName]/[[$iterm getMTerm] getName]/[[$iterm getInst] getLocation]
        }
        dict set pins [$net getName] [lsort $places]
    }
    return $pins
}

set before [net_pins]
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# Nets whose pins changed or moved lose their wires and are routed anew.
set rerouted 0
dict for {name places} [net_pins] {
    if {[dict exists $before $name] && [dict get $before $name] eq $places} continue
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
puts "route: $rerouted nets routed again after the hold repair"
global_route -end_incremental
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $reports/route_drc.rpt -verbose 1

check_antennas -report_file $reports/route_antenna.txt

# figures on the final wires
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $::env(FLOW_OUT).spef
foreach corner [dict keys $corners] {
    read_spef -corner $corner $::env(FLOW_OUT).spef
}
read_sdc $::env(FLOW_SDC)
timing_figures route
group_figures route
port_figures route

write_db $::env(FLOW_OUT).odb
