# Setup slack of the ten S7 error registers' D pins on a sign-off run's
# own parasitics, in the functional mode

source $::env(FLOW_DIR)/eco_settings.tcl
source flow/grade/settings.tcl
source flow/grade/figures.tcl
read_kit_corner_libraries
read_db $::env(FLOW_IN).odb

foreach {corner name} $corners {
    set spef $::env(ERROR_SPEF_DIR)/$name.spef
    if {![file exists $spef]} {
        error "error slack: no $spef"
    }
    read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_FUNC_SDC)
error_slack_figures $::env(ERROR_SLACK_NAME)

# the base keeps at least ERROR_SLACK_MIN ps on every one of the ten pins
set floor $::env(ERROR_SLACK_MIN)
set short 0
foreach pipe {0 1} {
    for {set result 0} {$result < 5} {incr result} {
        set pin [get_pins "u_p${pipe}_result.s7_error\\\[$result\\\]\$_DFF_P_/D"]
        set slack [get_property [find_timing_paths -to $pin -path_delay max -corner ss] slack]
        if {$slack < $floor} {
            puts "error slack: p$pipe error $result D has [format %.1f $slack] ps, less than $floor ps"
            incr short
        }
    }
}
if {$short} {
    error "error slack: $short of the ten D pins below $floor ps"
}
puts "error slack: all ten D pins at $floor ps or more"
