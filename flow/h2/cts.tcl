# Clock trees, then setup and hold repair at both corners (two-table derivative)

source $::env(FLOW_DIR)/eco_settings.tcl
source flow/h2/settings.tcl
source $::env(FLOW_DIR)/figures.tcl
source $::env(FLOW_DIR)/eco_procs.tcl
source flow/grade/figures.tcl
source flow/h2/stages.tcl
read_kit_corner_libraries
read_db $::env(FLOW_IN).odb
read_sdc $::env(FLOW_SDC)
source $kit_dir/setRC.tcl
set_dont_use $h2_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# The platform prices clock wires at 51 ohm/um, while the trunks are routed
# on M5 at 19.
set_wire_rc -clock -layer $clock_wire_layer

# The SRAM clock pins leave the clock net while the tree is built. Left on
# it, they would get a tree of their own, balanced without their insertion
# delay, which clocked them far ahead of the flops.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        [$inst findITerm clk] disconnect
        lappend srams $inst
    }
}

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew

# leaf buffers of the clk tree, from its port down
set leaves {}
set level [list [[$block findBTerm clk] getNet]]
while {[llength $level]} {
    set next_level {}
    foreach net $level {
        foreach load [$net getITerms] {
            set output [[$load getInst] findITerm Y]
            if {[[$load getMTerm] getName] ne "A" || $output eq "NULL" || [$output getNet] eq "NULL"} continue
            lappend next_level [$output getNet]
            foreach sink [[$output getNet] getITerms] {
                if {[[$sink getMTerm] getName] eq "CLK"} {
                    lappend leaves [$load getInst]
                    break
                }
            }
        }
    }
    set level $next_level
}

# Each SRAM hangs on the net that feeds the leaf buffer nearest its clock
# pin, through a buffer of its own of the same size. Its 25 fF pin would slow
# a shared leaf by about as much as twenty flops do.
foreach sram $srams {
    set pin [$sram findITerm clk]
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest ""
    set distance 1e18
    foreach leaf $leaves {
        lassign [$leaf getLocation] leaf_x leaf_y
        if {abs($leaf_x - $x) + abs($leaf_y - $y) < $distance} {
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            set nearest $leaf
        }
    }
    $pin connect [[$nearest findITerm A] getNet]
    insert_buffer -buffer_cell [[$nearest getMaster] getName] -load_pins [get_pins [$sram getName]/clk] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name sram_clock -net_name sram_clock
}
puts "cts: [llength $srams] SRAM clock pins on the register tree"

# From here the port delays count from the registers' mean clock arrival.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
clock_arrival_figures cts_tree

# repair at both corners
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

detailed_placement
check_placement

# figures with the flow's constraints, scan_en free
estimate_parasitics -placement
set reports $::env(FLOW_REPORTS)
timing_figures cts
group_figures cts
port_figures cts
clock_arrival_figures cts
report_clock_skew > $reports/cts_skew.txt
report_clock_latency >> $reports/cts_skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.txt
report_design_area > $reports/cts_area.txt
puts "cts: [exec cat $reports/cts_area.txt]"

write_db $::env(FLOW_OUT).odb

# figures of the functional mode, scan_en held low
read_sdc $::env(FLOW_FUNC_SDC)
timing_figures cts_func
