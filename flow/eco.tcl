# Kit-update ECO on the frozen routed database: banned cells swapped, timing
# repaired on the updated wires, and the touched nets routed again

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

# Fill comes back at the end, around the new and resized cells.
remove_fillers
set frozen [instance_places]
set frozen_pins [net_pins]

# the frozen layout timed on the updated kit
extract_updated $steps/start.spef
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
timing_figures eco_start
group_figures eco_start

# banned instances
set banned {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $kit_banned_cells} {
        lappend banned $inst
    }
}
set file [open $reports/eco_banned.txt w]
puts $file "[llength $banned] banned instances in the frozen database"
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $banned] {
    puts $file "[$inst getName] [[$inst getMaster] getName]"
}
close $file
puts "eco: [llength $banned] banned instances"

# drive strength from the name: xp5 is 0.5, x1p5 is 1.5, x6f is 6
proc drive_strength {name} {
    if {![regexp {x(p?)(\d+)(?:p(\d+))?f?_ASAP7} $name -> point whole fraction]} {
        return -1
    }
    if {$point eq "p"} {
        return [expr {double("0.$whole")}]
    }
    if {$fraction ne ""} {
        return [expr {double("$whole.$fraction")}]
    }
    return [expr {double($whole)}]
}

# pins, directions and output functions of a library cell
proc cell_signature {lib_cell} {
    set signature {}
    foreach pin [get_lib_pins -of_objects $lib_cell] {
        set direction [get_property $pin direction]
        if {$direction eq "internal"} continue
        set function ""
        if {$direction eq "output"} {
            set function [get_property $pin function]
        }
        lappend signature [list [get_property $pin name] $direction $function]
    }
    return [lsort $signature]
}

proc is_dont_use {name} {
    global dont_use_cells kit_banned_cells
    if {$name in $kit_banned_cells} {
        return 1
    }
    foreach pattern $dont_use_cells {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# The nearest legal equivalent has the same pins and function and the same
# Vt, and the smallest drive above the banned cell's.
set library_cells {}
foreach lib_cell [get_lib_cells */*] {
    dict set library_cells [get_name $lib_cell] $lib_cell
}
proc legal_equivalent {name} {
    global library_cells db
    regexp {_ASAP7_75t_(\w+)$} $name -> vt
    set signature [cell_signature [dict get $library_cells $name]]
    set drive [drive_strength $name]
    set best ""
    dict for {candidate lib_cell} $library_cells {
        if {![string match *_ASAP7_75t_$vt $candidate] || [is_dont_use $candidate]} continue
        if {[$db findMaster $candidate] eq "NULL"} continue
        set candidate_drive [drive_strength $candidate]
        if {$candidate_drive <= $drive} continue
        if {[cell_signature $lib_cell] ne $signature} continue
        if {$best eq "" || $candidate_drive < [drive_strength $best]} {
            set best $candidate
        }
    }
    if {$best eq ""} {
        error "eco: no legal equivalent of $name"
    }
    return $best
}

# swaps, each to the same origin
global_route -start_incremental
set swaps {}
set file [open $reports/eco_swaps.txt w]
foreach inst $banned {
    set name [[$inst getMaster] getName]
    if {![dict exists $swaps $name]} {
        dict set swaps $name [legal_equivalent $name]
        puts "eco: $name becomes [dict get $swaps $name]"
    }
    set target [dict get $swaps $name]
    if {![replace_cell [$inst getName] $target]} {
        error "eco: [$inst getName] could not become $target"
    }
    puts $file "[$inst getName] $name $target"
}
close $file

legalize_changed $frozen
set moved 0
foreach inst $banned {
    lassign [dict get $frozen [$inst getName]] master location orient
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
        incr moved
    }
}
puts "eco: [llength $banned] cells swapped, $moved of them moved to be legal"
write_db $steps/swap.odb

# The swapped cells' pins stand elsewhere in their footprint, so their nets
# are routed again before the swap is timed on extracted wires.
reroute_changed $frozen_pins swap
write_db $steps/swap_route.odb
extract_updated $steps/swap.spef
read_sdc $::env(FLOW_SDC)
timing_figures eco_swap
group_figures eco_swap

# Repair may size and buffer, but keeps logic and pins as they are, so that
# the frozen netlist's structure stays. Unchanged cells stay where they are.
set swapped_pins [net_pins]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin $eco_hold_margin
legalize_changed $frozen
write_db $steps/repair.odb
write_def $steps/repair.def
reroute_changed $swapped_pins repair
check_antennas -report_file $reports/eco_antenna.txt

write_db $::env(FLOW_OUT).odb
