# Extracted capacitance and wire length by layer of every routed net, for one set of rules

read_db $::env(CAP_DB)
extract_parasitics -ext_model_file $::env(CAP_RULES)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set layers {}
foreach layer [[$block getTech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        lappend layers [$layer getName]
    }
}

set table [open $::env(CAP_TABLE) w]
puts $table "rules $::env(CAP_RULES)"
puts $table "net capacitance_fF [join $layers { }]"
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set count 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue

    # length of every wire segment by layer, vias left out
    set length [dict create]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} continue
        dict incr length [[$shape getTechLayer] getName] [$shape getLength]
    }
    set row [list [$net getName] [format %.6g [$net getTotalCapacitance 0 1]]]
    foreach layer $layers {
        set value 0
        if {[dict exists $length $layer]} {
            set value [dict get $length $layer]
        }
        lappend row [format %.4f [expr {double($value) / $dbu}]]
    }
    puts $table [join $row " "]
    incr count
}
puts $table "end $count"
close $table
puts "cap ratio: $count routed nets written to $::env(CAP_TABLE)"
