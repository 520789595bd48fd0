# Spare clusters and the metal revision's tie pairs of the two-table derivative

source $::env(FLOW_DIR)/eco_settings.tcl
source flow/h2/settings.tcl
read_kit_corner_libraries
read_db $::env(FLOW_IN).odb

source flow/spares.tcl
