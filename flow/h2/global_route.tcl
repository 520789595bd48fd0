# Global route, with repair on the routed estimates (two-table derivative)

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

# The port delays follow the built tree, so the wires come first.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# Any overflow left stops the stage here, with its report.
global_route -verbose -congestion_report_file $reports/global_route_congestion.rpt
estimate_parasitics -global_routing
timing_figures global_route_first

# repair at both corners, the changed nets routed again
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $reports/global_route_congestion.rpt

# ASAP7's technology LEF has no antenna rules, so this finds nothing to judge.
check_antennas -report_file $reports/global_route_antenna.txt

estimate_parasitics -global_routing
timing_figures global_route
group_figures global_route
port_figures global_route
clock_arrival_figures global_route
report_design_area > $reports/global_route_area.txt

write_db $::env(FLOW_OUT).odb
