# Setup slack of the path groups that carry the kit update's margin, and hold

# endpoints by the register that ends the path
set margin_groups {
    "S1 to S2, hot and cold address" {g_hot*.u_p*_slice.address* g_cold*.u_bank.address*}
    "S4 to S5, data to the east band" {u_p*_result.s5_*}
    "write bus" {g_hot*.u_p*_slice.write_data* g_cold*.u_bank.write_data*}
    "S5 to S6, syndrome" {*u_decoder.syndrome* *u_decoder.parity* *u_decoder.stored*}
    "S6 to S7, correction and flags" {u_p*_result.s7_* u_p*_result.*corrected* u_p*_result.*uncorrectable*}
    "push encoder" {u_control.u_updater.push_codeword*}
}

proc group_slack {patterns side corner} {
    set pins {}
    foreach pattern $patterns {
        foreach cell [get_cells -quiet $pattern] {
            set pin [get_pins -quiet [get_full_name $cell]/D]
            if {[llength $pin]} {
                lappend pins $pin
            }
        }
    }
    if {![llength $pins]} {
        error "groups: no register matches $patterns"
    }
    set path [find_timing_paths -to $pins -path_delay $side -corner $corner]
    return [list [llength $pins] [get_property $path slack]]
}

# one line a group, setup at SS, then hold at FF over every endpoint
proc group_figures {name} {
    global margin_groups
    set file [open $::env(FLOW_REPORTS)/${name}_groups.txt w]
    foreach {group patterns} $margin_groups {
        lassign [group_slack $patterns max ss] count slack
        set line [format "%s: %-34s %5d endpoints, setup WNS at SS %7.1f ps" $name $group $count $slack]
        puts $file $line
        puts $line
    }
    set line [format "%s: %-34s %5s            hold WNS at FF %7.1f ps" $name "every endpoint" "" [worst_slack -min -corner ff]]
    puts $file $line
    puts $line
    close $file
}

# each net's pins and where their cells stand
proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set places {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend places [$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/[$inst getLocation]/[$inst getOrient]
        }
        dict set pins [$net getName] [lsort $places]
    }
    return $pins
}

# master, origin and orientation of every instance
proc instance_places {} {
    set places {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $places
}

# Detailed placement moves only the cells that are new or changed since the
# frozen database. Every other placed cell is locked around it.
proc legalize_changed {frozen} {
    set locked {}
    set displaced 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        set name [$inst getName]
        if {![dict exists $frozen $name]} continue
        lassign [dict get $frozen $name] master location orient
        if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation] && $orient eq [$inst getOrient]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        } elseif {$master eq [[$inst getMaster] getName]} {
            incr displaced
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement
    puts "eco: [llength $locked] unchanged cells held in place, $displaced cells of the same master off their frozen places"
}

# parasitics extracted with the updated rules, one file read for each corner
proc extract_updated {spef} {
    global kit_dir corners
    extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
    write_spef $spef
    foreach corner [dict keys $corners] {
        read_spef -corner $corner $spef
    }
}

# Nets whose pins changed or moved since BEFORE lose their wires and are
# routed anew, first globally inside the open incremental route.
proc reroute_changed {before name} {
    global signal_layers
    set block [ord::get_db_block]
    set rerouted 0
    dict for {net_name places} [net_pins] {
        if {[dict exists $before $net_name] && [dict get $before $net_name] eq $places} continue
        set wire [[$block findNet $net_name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr rerouted
    }
    puts "eco: $rerouted nets routed again after the $name step"
    global_route -end_incremental -congestion_report_file $::env(FLOW_REPORTS)/eco_${name}_congestion.rpt
    lassign [split $signal_layers -] bottom_layer top_layer
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -output_drc $::env(FLOW_REPORTS)/eco_${name}_drc.rpt -verbose 1
}
