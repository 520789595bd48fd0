# Fill, then the final database, DEF and netlist

source $::env(FLOW_DIR)/settings.tcl
read_libraries
read_db $::env(FLOW_IN).odb

# Decap cells carry M1 shapes of their own and, laid after routing, can come
# too close to the wires. The specification judges static drop only, so the
# gaps get plain fillers.
filler_placement $fill_cells
global_connect
check_placement

write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
write_verilog -remove_cells $fill_cells $::env(FLOW_OUT).v
