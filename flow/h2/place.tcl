# Placement with the scan chains, then setup repair on the placed wires

source $::env(FLOW_DIR)/eco_settings.tcl
source flow/h2/settings.tcl
source $::env(FLOW_DIR)/figures.tcl
source $::env(FLOW_DIR)/eco_procs.tcl
source flow/grade/figures.tcl
source flow/h2/stages.tcl
read_kit_corner_libraries
read_db $::env(FLOW_IN).odb
read_sdc $::env(FLOW_SDC)
source $kit_dir/setRC.tcl
set_dont_use $h2_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports $::env(FLOW_REPORTS)

# a first placement gives the flops the places the chains follow
global_placement -density $place_density
source $::env(FLOW_DIR)/scan_stitch.tcl

global_placement -incremental -timing_driven -density $place_density

# port buffers, then slew, capacitance and fanout, scan_en's tree included
estimate_parasitics -placement
buffer_ports -buffer_cell $port_buffer
repair_design
detailed_placement
estimate_parasitics -placement
timing_figures place_design
group_figures place_design
port_figures place_design

# setup on the placed wires, with ideal clocks
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement

estimate_parasitics -placement
timing_figures place
group_figures place
port_figures place
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
report_design_area > $reports/place_area.txt
puts "place: [exec cat $reports/place_area.txt]"

write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
