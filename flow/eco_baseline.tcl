# The frozen layout timed on the installed kit, the baseline of the ECO's
# path-group table

source $::env(FLOW_DIR)/eco_settings.tcl
source $::env(FLOW_DIR)/figures.tcl
source $::env(FLOW_DIR)/eco_procs.tcl

# the platform's own Liberty, FF first as in the ECO
read_corner_libraries
read_db $::env(FLOW_IN).odb
source $platform_dir/setRC.tcl

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(FLOW_SPEF)
foreach corner [dict keys $corners] {
    read_spef -corner $corner $::env(FLOW_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
timing_figures eco_baseline
group_figures eco_baseline
