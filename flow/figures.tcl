# Timing figures shared by the stages from the clock tree on

# setup at SS and hold at FF, with the end lists and the worst paths
proc timing_figures {name} {
    set report $::env(FLOW_REPORTS)/${name}_timing.txt
    set line [format "%s: setup WNS %.1f ps, TNS %.1f ps at SS, hold WNS %.1f ps, TNS %.1f ps at FF" $name \
        [worst_slack -max -corner ss] [total_negative_slack -max -corner ss] \
        [worst_slack -min -corner ff] [total_negative_slack -min -corner ff]]
    set file [open $report w]
    puts $file $line
    close $file
    report_checks -path_delay max -corner ss -group_path_count 20 -sort_by_slack -format end >> $report
    report_checks -path_delay min -corner ff -group_path_count 20 -sort_by_slack -format end >> $report
    report_checks -path_delay max -corner ss -group_path_count 3 -fields {cap slew fanout} >> $report
    report_checks -path_delay min -corner ff -group_path_count 3 -fields {cap slew fanout} >> $report
    puts $line
}

# Each register's clock arrival, midway between early and late, against the
# mean of its clock at each corner. Port budgets count from that mean, so the
# registers behind the ports have to stay close to it.
proc clock_arrival_figures {name} {
    global corners macro_masters
    set inputs {}
    foreach port [all_inputs -no_clocks] {
        if {![regexp {^(rst_n|hresetn|scan_.*)$} [get_full_name $port]]} {
            lappend inputs $port
        }
    }
    set outputs {}
    foreach port [all_outputs] {
        if {![string match scan_* [get_full_name $port]]} {
            lappend outputs $port
        }
    }
    set behind_ports {}
    foreach pin [concat [get_fanout -from $inputs -endpoints_only] [get_fanin -to $outputs -startpoints_only]] {
        if {![get_property $pin is_port]} {
            dict set behind_ports [get_full_name [get_cells -of_objects $pin]] 1
        }
    }

    set report [open $::env(FLOW_REPORTS)/${name}_clock_arrival.txt w]
    foreach clock {clk hclk} {
        set pins {}
        set macro_pins {}
        foreach pin [all_registers -clock $clock -clock_pins] {
            if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_masters} {
                lappend macro_pins $pin
            } else {
                lappend pins $pin
            }
        }
        set slew 0.0
        foreach pin [concat $pins $macro_pins] {
            set slew [expr {max($slew, [get_property $pin slew_max])}]
        }
        set line [format "%s %s: clock pin slew up to %.1f ps at the slowest corner" $name $clock $slew]
        puts $report $line
        puts $line
        foreach corner [dict keys $corners] {
            set arrivals {}
            set macro_arrivals {}
            foreach pin [concat $pins $macro_pins] {
                with_output_to_variable text {report_arrival -scene $corner $pin}
                if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} continue
                set arrival [expr {($early + $late) / 2}]
                if {$pin in $macro_pins} {
                    lappend macro_arrivals $arrival
                } else {
                    dict set arrivals [get_full_name [get_cells -of_objects $pin]] $arrival
                }
            }
            set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
            set all_low 1e9
            set all_high -1e9
            set port_low 1e9
            set port_high -1e9
            set port_count 0
            dict for {register arrival} $arrivals {
                set offset [expr {$arrival - $mean}]
                set all_low [expr {min($all_low, $offset)}]
                set all_high [expr {max($all_high, $offset)}]
                if {[dict exists $behind_ports $register]} {
                    incr port_count
                    if {$offset < $port_low} {
                        set port_low $offset
                        set earliest $register
                    }
                    if {$offset > $port_high} {
                        set port_high $offset
                        set latest $register
                    }
                }
            }
            set line [format "%s %s at %s: mean %.1f ps, %d registers %+.1f to %+.1f ps" \
                $name $clock $corner $mean [dict size $arrivals] $all_low $all_high]
            if {[llength $macro_arrivals]} {
                append line [format ", %d SRAMs %+.1f to %+.1f ps" [llength $macro_arrivals] \
                    [expr {[tcl::mathfunc::min {*}$macro_arrivals] - $mean}] [expr {[tcl::mathfunc::max {*}$macro_arrivals] - $mean}]]
            }
            if {$port_count} {
                append line [format ", %d at ports %+.1f to %+.1f ps" $port_count $port_low $port_high]
                puts $report "$line\n    earliest at a port: $earliest\n    latest at a port: $latest"
            } else {
                puts $report $line
            }
            puts $line
        }
    }
    close $report
}
