# Placement with the scan chains

source $::env(FLOW_DIR)/settings.tcl
read_libraries
read_db $::env(FLOW_IN).odb
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# a first placement gives the flops the places the chains follow
global_placement -density $place_density
source $::env(FLOW_DIR)/scan_stitch.tcl

global_placement -incremental -timing_driven -density $place_density

# port buffers, then slew, capacitance and fanout, scan_en's tree included
estimate_parasitics -placement
buffer_ports -buffer_cell $port_buffer
repair_design

detailed_placement
check_placement

# figures at the slow corner with the flow's constraints
estimate_parasitics -placement
set reports $::env(FLOW_REPORTS)
report_worst_slack -max > $reports/place_wns.txt
report_tns > $reports/place_tns.txt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format end > $reports/place_ends.txt
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {fanout cap slew} > $reports/place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
report_design_area > $reports/place_area.txt
puts "place: [exec cat $reports/place_wns.txt]"

write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
