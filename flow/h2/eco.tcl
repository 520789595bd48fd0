# Last repair of the two-table derivative on its routed database, on wires
# extracted with the updated rules; cells that repair leaves alone stay put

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
set steps $::env(FLOW_STEPS)

extract_updated $steps/routed.spef
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
timing_figures h2_eco_start
group_figures h2_eco_start
port_figures h2_eco_start

# setup, then hold, each with the unchanged cells held in place
set start [instance_places]
set before [net_pins]
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
legalize_changed $start
reroute_changed $before repair

extract_updated $steps/repaired.spef
read_sdc $::env(FLOW_SDC)
timing_figures h2_eco
group_figures h2_eco
port_figures h2_eco

set changed 0
dict for {name place} [instance_places] {
    if {![dict exists $start $name] || [dict get $start $name] ne $place} {
        incr changed
    }
}
puts "h2_eco: $changed cells added, resized or moved"

write_db $::env(FLOW_OUT).odb
