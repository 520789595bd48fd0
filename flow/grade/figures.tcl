# Setup slack of the port groups, on top of the register groups

set port_groups {
    "west requests in" {inputs {p0_req_* p1_req_*}}
    "commit handshake in" {inputs {commit_ready_p0 commit_ready_p1}}
    "commit handshake out" {outputs {commit_valid commit_slots* commit_done cold_phase lookup_ready}}
    "east results out" {outputs {p0_rsp_* p1_rsp_*}}
    "AHB-Lite in" {inputs {ahb_*}}
    "AHB-Lite out" {outputs {ahb_*}}
}

proc port_figures {name} {
    global port_groups
    set file [open $::env(FLOW_REPORTS)/${name}_ports.txt w]
    foreach {group setting} $port_groups {
        lassign $setting side patterns
        set ports [get_ports -filter "direction == [string range $side 0 end-1]" $patterns]
        if {$side eq "inputs"} {
            set path [find_timing_paths -from $ports -path_delay max -corner ss]
        } else {
            set path [find_timing_paths -to $ports -path_delay max -corner ss]
        }
        set line [format "%s: %-34s %5d ports, setup WNS at SS %7.1f ps" $name $group [llength $ports] \
            [get_property $path slack]]
        puts $file $line
        puts $line
    }
    close $file
}

# setup slack at the ten S7 error registers' D pins, the late input of a
# metal-only change to the error bit
proc error_slack_figures {name} {
    set file [open $::env(FLOW_REPORTS)/${name}_error_slack.txt w]
    foreach pipe {0 1} {
        for {set result 0} {$result < 5} {incr result} {
            set pin [get_pins "u_p${pipe}_result.s7_error\\\[$result\\\]\$_DFF_P_/D"]
            set line [format "%s: p%d error %d D, setup slack at SS %7.1f ps" $name $pipe $result \
                [get_property [find_timing_paths -to $pin -path_delay max -corner ss] slack]]
            puts $file $line
            puts $line
        }
    }
    close $file
}
