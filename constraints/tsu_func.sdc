# Table sharing unit, functional mode (ps, fF)

source [file join [file dirname [info script]] tsu_flow.sdc]

# Scan is off in the functional mode.
set_case_analysis 0 [get_ports scan_en]
