# Constraints of each mode as signed off and as handed over, both read on
# the routed block and written out, for the comparison of the two

source $::env(FLOW_DIR)/views_libraries.tcl
read_view_libraries {ss SS}
read_db $::env(VIEWS_DB)
set ::clock_tree_built 1

foreach {mode signed handed} $::env(VIEWS_SDC_PAIRS) {
    read_sdc -mode ${mode}_signed $signed
    read_sdc -mode ${mode}_handed $handed
    write_sdc -mode ${mode}_signed $::env(VIEWS_CHECK_STEM)_${mode}_signed.sdc
    write_sdc -mode ${mode}_handed $::env(VIEWS_CHECK_STEM)_${mode}_handed.sdc
}
