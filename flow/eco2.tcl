# Release 1.1 functional ECO on the kit-update routed database: the changed
# cones of the patched RTL go in, the cones they replace come out, and the
# new flag registers join the ungated clock and the nearest clk scan chain.

source $::env(FLOW_DIR)/eco_settings.tcl
source $::env(FLOW_DIR)/figures.tcl
source $::env(FLOW_DIR)/eco_procs.tcl
read_kit_corner_libraries
read_db $::env(FLOW_IN).odb
source $kit_dir/setRC.tcl
set_dont_use [concat $dont_use_cells $kit_banned_cells]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
set reports $::env(FLOW_REPORTS)
set steps $::env(FLOW_STEPS)
set block [ord::get_db_block]
set db [ord::get_db]

remove_fillers
set start [instance_places]
set start_pins [net_pins]
extract_updated $steps/start.spef
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
timing_figures eco2_start
group_figures eco2_start

source $::env(ECO2_PATCH)
global_route -start_incremental

# nets of the released netlist that the new cones read
set leaf_nets {}
foreach leaf $eco2_leaves {
    lassign $leaf key kind owner pin
    if {$kind eq "port"} {
        set bterm [$block findBTerm $owner]
        if {$bterm eq "NULL"} {
            error "eco2: no port $owner"
        }
        set net [$bterm getNet]
        # An input port that feeds one buffer is read behind that buffer, so
        # that the port keeps a single load.
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] == 1} {
            set buffer [[lindex $loads 0] getInst]
            if {[regexp {^BUF} [[$buffer getMaster] getName]]} {
                foreach iterm [$buffer getITerms] {
                    if {[$iterm isOutputSignal]} {
                        set net [$iterm getNet]
                    }
                }
            }
        }
    } else {
        set inst [$block findInst $owner]
        if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
            error "eco2: no pin $owner/$pin in the database"
        }
        set net [[$inst findITerm $pin] getNet]
    }
    if {$net eq "NULL"} {
        error "eco2: $owner $pin has no net"
    }
    dict set leaf_nets $key $net
}

proc patch_net {name} {
    global block leaf_nets
    if {[dict exists $leaf_nets $name]} {
        return [dict get $leaf_nets $name]
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    return $net
}

proc new_instance {master_name name} {
    global block db kit_banned_cells
    if {$master_name in $kit_banned_cells} {
        error "eco2: the patch asks for the banned cell $master_name"
    }
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco2: no master $master_name"
    }
    if {[$block findInst $name] ne "NULL"} {
        error "eco2: an instance named $name exists already"
    }
    return [odb::dbInst_create $block $master $name]
}

# new cone cells
set added {}
foreach cell $eco2_cells {
    lassign $cell name master connections
    set inst [new_instance $master $name]
    foreach {pin net_name} $connections {
        [$inst findITerm $pin] connect [patch_net $net_name]
    }
    lappend added $inst
}

# New flag registers are the LVT scan flop of their drive. Clock, scan
# enable and scan input follow once they are placed.
set new_registers {}
foreach register $eco2_new_registers {
    lassign $register name master data output
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_L$} $master -> drive]} {
        error "eco2: the new register $name is a $master, not an LVT DFFHQN"
    }
    # The database holds register names with their brackets escaped, as
    # the written netlist and parasitics name them.
    set inst [new_instance SDFHx${drive}_ASAP7_75t_L [string map {[ \\[ ] \\]} $name]]
    [$inst findITerm D] connect [patch_net $data]
    [$inst findITerm QN] connect [patch_net $output]
    lappend added $inst
    lappend new_registers $inst
}

# changed registers take their new data; the old cones are swept below
set orphans {}
foreach register $eco2_changed_registers {
    lassign $register name master data
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco2: no register $name in the database"
    }
    set data_pin [$inst findITerm D]
    lappend orphans [[$data_pin getNet] getName]
    $data_pin disconnect
    $data_pin connect [patch_net $data]
}

# A logic cell whose every output has lost its loads goes, and its inputs
# are looked at in turn. Registers, clock gates, macros and ports stay.
proc is_logic {inst} {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
        return 0
    }
    foreach pattern {ICG* TAPCELL* DFF* SDF* DHL* DLL* TIE*} {
        if {[string match $pattern [$master getName]]} {
            return 0
        }
    }
    return 1
}

proc has_loads {net} {
    if {[llength [$net getBTerms]]} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 1
        }
    }
    return 0
}

set removed {}
while {[llength $orphans]} {
    set net [$block findNet [lindex $orphans 0]]
    set orphans [lrange $orphans 1 end]
    if {$net eq "NULL" || [has_loads $net]} continue
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![is_logic $driver]} continue
    set busy 0
    set inputs {}
    foreach iterm [$driver getITerms] {
        set pin_net [$iterm getNet]
        if {$pin_net eq "NULL" || [$pin_net getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal] && [has_loads $pin_net]} {
            set busy 1
        } elseif {[$iterm isInputSignal]} {
            lappend inputs [$pin_net getName]
        }
    }
    if {$busy} continue
    lappend removed [list [$driver getName] [[$driver getMaster] getName]]
    odb::dbInst_destroy $driver
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
    }
    lappend orphans {*}$inputs
}

# First places: each new cell at the mean of the placed cells on its nets,
# repeated so that cells between new cells settle between their neighbours.
proc instance_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set new_places {}
for {set pass 0} {$pass < 20} {incr pass} {
    foreach inst $added {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst} continue
                if {[dict exists $new_places [$other_inst getName]]} {
                    lassign [dict get $new_places [$other_inst getName]] x y
                } elseif {[$other_inst getPlacementStatus] in {PLACED LOCKED FIRM FIXED}} {
                    lassign [instance_centre $other_inst] x y
                } else {
                    continue
                }
                incr sum_x $x
                incr sum_y $y
                incr count
            }
        }
        if {$count} {
            dict set new_places [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
    }
}
foreach inst $added {
    if {![dict exists $new_places [$inst getName]]} {
        error "eco2: [$inst getName] has no placed neighbour"
    }
    lassign [dict get $new_places [$inst getName]] x y
    $inst setOrient R0
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
legalize_changed $start

# Clock root of a clock net, and whether a clock gate stands on the way
proc clock_source {net} {
    set gated 0
    for {set depth 0} {$depth < 64} {incr depth} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            return [list [[lindex $bterms 0] getName] $gated]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return [list "" $gated]
        }
        if {[string match ICG* [[$driver getMaster] getName]]} {
            set gated 1
            set net [[$driver findITerm CLK] getNet]
            continue
        }
        set input ""
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set input [$iterm getNet]
            }
        }
        if {$input eq ""} {
            return [list "" $gated]
        }
        set net $input
    }
    return [list "" $gated]
}

# existing scan flops with their clock net, root and gating, and chain links
set scan_flops {}
set sources {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || $inst in $new_registers} continue
    set clock_net [[$inst findITerm CLK] getNet]
    if {![dict exists $sources [$clock_net getName]]} {
        dict set sources [$clock_net getName] [clock_source $clock_net]
    }
    lappend scan_flops $inst
}

proc distance {a b} {
    lassign [instance_centre $a] ax ay
    lassign [instance_centre $b] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Each new flop takes the clock net of the nearest flop on an ungated clk
# leaf, and the scan enable net of the nearest scan flop.
set file [open $reports/eco2_registers.txt w]
foreach inst $new_registers {
    set best ""
    set best_enable ""
    foreach flop $scan_flops {
        set gap [distance $inst $flop]
        if {$best_enable eq "" || $gap < [lindex $best_enable 0]} {
            set best_enable [list $gap $flop]
        }
        lassign [dict get $sources [[[$flop findITerm CLK] getNet] getName]] root gated
        if {$root ne "clk" || $gated} continue
        if {$best eq "" || $gap < [lindex $best 0]} {
            set best [list $gap $flop]
        }
    }
    if {$best eq ""} {
        error "eco2: no flop on an ungated clk leaf"
    }
    set clock_net [[[lindex $best 1] findITerm CLK] getNet]
    [$inst findITerm CLK] connect $clock_net
    [$inst findITerm SE] connect [[[lindex $best_enable 1] findITerm SE] getNet]
    puts $file "[$inst getName] [[$inst getMaster] getName] clock [$clock_net getName] beside [[lindex $best 1] getName]"
}

# Stitching: the new flops of each result stage go into the nearest clk
# chain, between a flop and its successor, in name order.
set groups {}
foreach inst $new_registers {
    regexp {^(u_p\d_result)\.} [$inst getName] -> stage
    dict lappend groups $stage $inst
}
dict for {stage members} $groups {
    set members [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $members]
    set best ""
    foreach flop $scan_flops {
        lassign [dict get $sources [[[$flop findITerm CLK] getNet] getName]] root gated
        if {$root ne "clk"} continue
        set output [[$flop findITerm QN] getNet]
        set successor ""
        foreach iterm [$output getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
                set successor $iterm
            }
        }
        if {$successor eq ""} continue
        lassign [dict get $sources [[[[$successor getInst] findITerm CLK] getNet] getName]] next_root
        if {$next_root ne "clk"} continue
        set gap [distance [lindex $members 0] $flop]
        if {$best eq "" || $gap < [lindex $best 0]} {
            set best [list $gap $flop $successor]
        }
    }
    if {$best eq ""} {
        error "eco2: no clk chain link for $stage"
    }
    lassign $best gap flop successor
    set previous [[$flop findITerm QN] getNet]
    foreach inst $members {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
    }
    $successor disconnect
    $successor connect $previous
    puts $file "$stage: [llength $members] flops stitched after [$flop getName], before [[$successor getInst] getName]"
}
close $file

# The chain table, traced again from each scan input through repeaters
proc next_hops {net} {
    set flops {}
    set nets {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend flops $inst
            }
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return [list $flops $nets]
}

proc trace_chain {chain} {
    global block
    set frontier [list [[$block findBTerm "scan_in\[$chain\]"] getNet]]
    set flops {}
    for {set step 0} {$step < 100000} {incr step} {
        set found {}
        set further {}
        foreach net $frontier {
            lassign [next_hops $net] next_flops next_nets
            lappend found {*}$next_flops
            lappend further {*}$next_nets
        }
        if {[llength $found] > 1} {
            error "eco2: chain $chain forks after [llength $flops] flops"
        }
        if {[llength $found] == 1} {
            set flop [lindex $found 0]
            lappend flops $flop
            set frontier [list [[$flop findITerm QN] getNet]]
        } elseif {[llength $further]} {
            set frontier $further
        } else {
            break
        }
    }
    return $flops
}

set file [open $reports/scan_chains.txt w]
puts $file [join {chain clock flops first last} "\t"]
set chain 0
while {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {
    set flops [trace_chain $chain]
    set root [lindex [clock_source [[[lindex $flops 0] findITerm CLK] getNet]] 0]
    set first [string map {\\ ""} [[lindex $flops 0] getName]]
    set last [string map {\\ ""} [[lindex $flops end] getName]]
    puts $file [join [list $chain $root [llength $flops] $first $last] "\t"]
    incr chain
}
close $file

set file [open $reports/eco2_cells.txt w]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $added] {
    puts $file "added [$inst getName] [[$inst getMaster] getName]"
}
foreach entry [lsort -index 0 $removed] {
    puts $file "removed [lindex $entry 0] [lindex $entry 1]"
}
close $file
puts "eco2: [llength $added] cells added ([llength $new_registers] registers), [llength $removed] removed"
write_db $steps/patch.odb

reroute_changed $start_pins patch
write_db $steps/patch_route.odb
extract_updated $steps/patch.spef
read_sdc $::env(FLOW_SDC)
timing_figures eco2_patch
group_figures eco2_patch

# Repair at SS and FF, with every unchanged cell in place. The new cones
# come sized for synthesis' estimate of short wires, and the flag paths cross
# the block, so setup is repaired to 40 ps; every older path has more.
set patched_pins [net_pins]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 40 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin $eco_hold_margin
legalize_changed $start
write_db $steps/repair.odb
write_def $steps/repair.def
reroute_changed $patched_pins repair
check_antennas -report_file $reports/eco2_antenna.txt
extract_updated $steps/repair.spef
read_sdc $::env(FLOW_SDC)
timing_figures eco2_repair
group_figures eco2_repair

write_db $::env(FLOW_OUT).odb
