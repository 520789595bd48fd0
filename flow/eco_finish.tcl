# Fill, then the ECO's final database, DEF and netlist

source $::env(FLOW_DIR)/eco_settings.tcl
read_kit_corner_libraries
read_db $::env(FLOW_IN).odb

filler_placement $fill_cells
global_connect
check_placement

write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
write_verilog -remove_cells $fill_cells $::env(FLOW_OUT).v
