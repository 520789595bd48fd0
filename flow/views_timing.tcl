# Port slacks of the flat routed block or of a top that holds its timing
# model, for the comparison of the two

source $::env(FLOW_DIR)/views_libraries.tcl
set tag $::env(VIEWS_CORNER)
set out $::env(VIEWS_CHECK_STEM)

read_view_libraries [list [string tolower $tag] $tag]
if {$::env(VIEWS_TIMING) eq "flat"} {
    read_db $::env(VIEWS_DB)
    read_spef $::env(VIEWS_SPEF)
} else {
    read_lef $::env(VIEWS_LEF)
    read_kit_liberty $::env(VIEWS_MODEL)
    read_verilog $::env(VIEWS_WRAPPER)
    link_design $::env(VIEWS_WRAPPER_TOP)
}

# The model holds no register whose arrival could serve as the reference
# of the port delays, so both sides read them from the clock edge at the
# port. They lie one mean clock arrival below sign-off's port slacks.
read_sdc $::env(VIEWS_MODEL_SDC)
set_propagated_clock [all_clocks]

set file [open ${out}_$::env(VIEWS_TIMING)_$tag.txt w]
puts $file "# port direction setup_ps hold_ps, from flow/views_timing.tcl"
foreach port [get_ports *] {
    set direction [get_property $port direction]
    if {$direction ni {input output}} continue
    set slacks {}
    foreach side {slack_max slack_min} {
        set slack [get_property $port $side]
        if {[string is double -strict $slack] && abs($slack) < 1e20} {
            lappend slacks [format %.2f $slack]
        } else {
            lappend slacks untimed
        }
    }
    puts $file "[get_full_name $port] $direction [join $slacks]"
}
close $file
if {$::env(VIEWS_TIMING) ne "flat"} {
    exit
}

# scan_en to its farthest SE pin, from an ideal edge at the port; in the
# functional mode it is held at 0, so the hold comes off here
unset_case_analysis [get_ports scan_en]
set sinks {}
foreach pin [get_fanout -from [get_ports scan_en] -endpoints_only] {
    if {![get_property $pin is_port] && [get_property $pin lib_pin_name] eq "SE"} {
        lappend sinks $pin
    }
}
if {![llength $sinks]} {
    error "scan_en reaches no SE pin"
}
set latest {0 {} rise}
set earliest {1e9 {}}
foreach pin $sinks {
    foreach edge {rise fall} {
        set late [get_property $pin arrival_max_$edge]
        set early [get_property $pin arrival_min_$edge]
        if {$late > [lindex $latest 0]} {
            set latest [list $late $pin $edge]
        }
        if {$early < [lindex $earliest 0]} {
            set earliest [list $early $pin]
        }
    }
}
lassign $latest late pin edge
set file [open ${out}_scan_en_$tag.txt w]
puts $file [format "scan_en %s: %d SE pins, latest %.1f ps at %s (%s, slew %.1f ps), earliest %.1f ps at %s" $tag \
    [llength $sinks] $late [get_full_name $pin] $edge [get_property $pin slew_max_$edge] \
    [lindex $earliest 0] [get_full_name [lindex $earliest 1]]]
close $file
report_checks -from [get_ports scan_en] -${edge}_to $pin -path_delay max -unconstrained -fields {slew cap fanout} \
    -format full >> ${out}_scan_en_$tag.txt

# The register crossing's request and acknowledge, from the launching clock
# pin to the first synchronizer stage, setup included. The delay and its
# bound are read from the path that the constraints' set_max_delay
# -ignore_clock_latency times, so that they follow the design's own
# constraints and not the clk period.
set file [open ${out}_crossing_$tag.txt w]
foreach {name pattern} {request {u_control.u_cdc_target.u_request_sync.first_stage*}
                        acknowledge {u_control.u_ahb_slave.u_acknowledge_sync.first_stage*}} {
    set cells [get_cells $::env(VIEWS_INSTANCE_PREFIX)$pattern]
    if {[llength $cells] != 1} {
        error "no single first stage for the $name"
    }
    set path [find_timing_paths -to [get_pins [get_full_name $cells]/D] -path_delay max]
    if {[llength $path] != 1 || ![$path is_path_delay]} {
        error "the $name is not bounded by set_max_delay"
    }
    set delay [sta::time_sta_ui [expr {[$path data_arrival_time] + [$path margin]}]]
    set bound [sta::time_sta_ui [expr {[$path data_required_time] + [$path margin]}]]
    puts $file [format "crossing %s %s: %.1f ps, bound %.1f ps" $tag $name $delay $bound]
}
close $file
