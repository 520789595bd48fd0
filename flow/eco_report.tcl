# Figures of the ECO's finished layout, on parasitics extracted with the
# updated rules

source $::env(FLOW_DIR)/eco_settings.tcl
source $::env(FLOW_DIR)/figures.tcl
source $::env(FLOW_DIR)/eco_procs.tcl

# A level whose instances sit under a top of its own gives its settings and
# the stage settings that prefix the path groups.
if {[info exists ::env(FLOW_LEVEL_SETTINGS)]} {
    source $::env(FLOW_LEVEL_SETTINGS)
}
if {[info exists ::env(FLOW_LEVEL_STAGES)]} {
    source $::env(FLOW_LEVEL_STAGES)
}
read_kit_corner_libraries
read_db $::env(FLOW_IN).odb
set reports $::env(FLOW_REPORTS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set figures {}

# router DRC, checked afresh on the finished wires
drt::check_drc -output_file $reports/eco_report_drc.rpt
set markers 0
set file [open $reports/eco_report_drc.rpt]
foreach line [split [read $file] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
        incr markers
    }
}
close $file
lappend figures "router DRC markers" $markers
set misses {}
if {$markers} {
    lappend misses "router DRC"
}

# overflow of a global route of the final placement afresh (flow/eco_congestion.tcl)
set overflow "not reported"
set file [open $::env(FLOW_GLOBAL_ROUTE_LOG)]
foreach line [split [read $file] \n] {
    if {[regexp {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> total]} {
        set overflow $total
    }
}
close $file
lappend figures "global route overflow" $overflow
if {$overflow ne "0"} {
    lappend misses "global route overflow"
}

# nets with pins on two or more instances or ports and no wire
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
        incr unrouted
    }
}
lappend figures "unrouted nets" $unrouted

# legal placement, macros included
set placement_violations 0
if {[catch {check_placement -verbose} message]} {
    puts $message
    set placement_violations 1
}
lappend figures "placement violations" $placement_violations

# supply pins that no supply net reaches
set open_supply 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supply
        }
    }
}
lappend figures "unconnected supply pins" $open_supply

# cells that the updated kit bans
set banned 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $kit_banned_cells} {
        incr banned
    }
}
lappend figures "banned instances" $banned
if {$banned} {
    lappend misses "banned instances"
}

# size: every instance but fill and decap, taps included
set instances 0
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    incr instances
    set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
lappend figures "placed instances" $instances
lappend figures "utilization" [format "%.1f%%" [expr {100 * $area / $core_area}]]

# timing on extracted parasitics, one file read for each corner
extract_updated $::env(FLOW_SPEF)
set ::clock_tree_built 1
foreach {mode sdc} [list flow $::env(FLOW_SDC) func $::env(FLOW_FUNC_SDC) shift $::env(FLOW_SHIFT_SDC)] {
    read_sdc $sdc
    foreach {check side} {setup -max hold -min} {
        foreach corner [dict keys $corners] {
            set name "$mode $check at [dict get $corners $corner]"
            set worst [worst_slack $side -corner $corner]
            lappend figures "$name, WNS" [format "%.1f ps" $worst]
            lappend figures "$name, TNS" [format "%.1f ps" [total_negative_slack $side -corner $corner]]
            if {$worst < 0} {
                lappend misses $name
            }
        }
    }
    timing_figures eco_report_$mode
    if {$mode eq "func"} {
        group_figures eco_report
    }
}
clock_arrival_figures eco_report
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_report_electrical.txt

set file [open $reports/eco_report.txt w]
foreach {name value} $figures {
    puts $file [format "%-32s %s" $name $value]
}
close $file
puts [exec cat $reports/eco_report.txt]

# The route gate judges these figures against signoff/pending.
if {[llength $misses]} {
    puts "eco report: [join $misses {, }] missed"
}
