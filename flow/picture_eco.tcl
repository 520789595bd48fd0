# ECO picture: the floorplan picture with the changed cells marked

set picture_marks_pending 1
source [file join [file dirname [info script]] picture_floorplan.tcl]

set kind_colour {changed #ffffff resized #ff3030 moved #ffa020 added #ff60ff removed #b0b0b0}
set kind_order {changed resized moved added removed}
foreach kind $kind_order {
    dict set kind_count $kind 0
}

# An instance name may be listed with the escapes of the DEF or without.
proc find_listed_inst {block name} {
    foreach candidate [list $name [string map {\[ \\\[ \] \\\]} $name] [string map {\\\[ \[ \\\] \]} $name]] {
        set inst [$block findInst $candidate]
        if {$inst ne "NULL"} {
            return $inst
        }
    }
    return NULL
}

# changed cells, one a line, with an optional kind
set list_path $::env(PICTURE_LIST)
set list_file [open $list_path]
set line_number 0
while {[gets $list_file line] >= 0} {
    incr line_number
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] == 0 || [string index [lindex $fields 0] 0] eq "#"} {
        continue
    }
    if {[llength $fields] > 2} {
        error "$list_path:$line_number: more than an instance and a kind"
    }
    lassign $fields name kind
    if {$kind eq ""} {
        set kind changed
    }
    if {![dict exists $kind_colour $kind]} {
        error "$list_path:$line_number: unknown kind $kind"
    }
    set inst [find_listed_inst $block $name]

    # A removed cell has no place left to mark.
    if {$kind eq "removed"} {
        if {$inst ne "NULL"} {
            error "$list_path:$line_number: $name is listed as removed but is still in the DEF"
        }
        dict incr kind_count removed
        continue
    }
    if {$inst eq "NULL"} {
        error "$list_path:$line_number: no instance $name in $::env(PICTURE_DEF)"
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / (2 * $dbu)}]
    set y [expr {([$box yMin] + [$box yMax]) / (2 * $dbu)}]
    gui::add_label $x $y "\u25cf" center [dict get $kind_colour $kind] 8
    dict incr kind_count $kind
}
close $list_file

set marked [tcl::mathop::+ {*}[dict values $kind_count]]
if {$marked == 0} {
    error "$list_path lists no instance"
}
puts "picture: [join [lmap kind $kind_order {list $kind [dict get $kind_count $kind]}] {, }]"

# legend in a strip below the bands
set legend_y [expr {$die_y0 - 13}]
set legend_x $die_x0
foreach kind $kind_order {
    set count [dict get $kind_count $kind]
    if {$count == 0} {
        continue
    }
    set text [expr {$kind eq "removed" ? "$count removed, not drawn" : "\u25cf $count $kind"}]
    gui::add_label $legend_x $legend_y $text "left center" [dict get $kind_colour $kind] 10
    set legend_x [expr {$legend_x + 45}]
}
lset picture_area 1 [expr {[lindex $picture_area 1] - 8}]

save_picture_layers $picture_area
