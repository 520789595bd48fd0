# Router DRC markers over the whole die, counted by rule and layer

read_db $::env(DRC_DB)
set block [ord::get_db_block]
set report $::env(DRC_REPORT)
set table $::env(DRC_COUNT)
file delete -force $report $table

# A database without wires has nothing to check and would count zero.
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        incr routed
    }
}
if {$routed == 0} {
    error "drc count: $::env(DRC_DB) has no routed nets"
}

# whole die, no box
drt::check_drc -output_file $report
if {![file exists $report]} {
    error "drc count: the check wrote no report $report"
}

# markers by rule and layer
set counts [dict create]
set markers 0
set rule ""
set number 0
set file [open $report]
foreach line [split [read $file] \n] {
    incr number
    set line [string trim $line]
    if {$line eq ""} {
        continue
    }
    if {[regexp {^violation type: (.+)$} $line -> name]} {
        if {$rule ne ""} {
            error "drc count: $report line $number: $rule has no bbox"
        }
        set rule $name
    } elseif {[string match "srcs:*" $line] && $rule ne ""} {
        continue
    } elseif {[regexp {^bbox = \([-0-9., ]+\) - \([-0-9., ]+\) on Layer (\S+)$} $line -> layer] && $rule ne ""} {
        dict incr counts "$rule\t$layer"
        incr markers
        set rule ""
    } else {
        error "drc count: $report line $number not read: $line"
    }
}
close $file
if {$rule ne ""} {
    error "drc count: $report ends inside $rule"
}

# table
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set out [open $table.new w]
puts $out "# Router DRC markers of drt::check_drc over the whole die, written by flow/drc_count.tcl"
puts $out "database\t$::env(DRC_DB)"
puts $out [format "die\t%.3f %.3f %.3f %.3f um" [expr {double([$die xMin]) / $dbu}] \
    [expr {double([$die yMin]) / $dbu}] [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
puts $out "routed nets\t$routed"
puts $out "rule\tlayer\tmarkers"
foreach key [lsort [dict keys $counts]] {
    puts $out "$key\t[dict get $counts $key]"
}
puts $out "total\t\t$markers"
close $out
file rename -force $table.new $table
puts "drc count: $markers router DRC markers over the whole die of $::env(DRC_DB)"
