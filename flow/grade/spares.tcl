# Spare clusters and the metal revision's tie pairs of the 1.6 GHz grade

source $::env(FLOW_DIR)/eco_settings.tcl
source flow/grade/settings.tcl
read_kit_corner_libraries
read_db $::env(FLOW_IN).odb

source flow/spares.tcl
