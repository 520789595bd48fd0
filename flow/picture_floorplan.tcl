# Floorplan picture: macros coloured by row over the placed cells and the dimmed wires

set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x64.lef
read_lef $platform_dir/lef/fakeram7_128x64.lef
read_def $::env(PICTURE_DEF)

# The viewer has no size until its event loop has run, and save_image then
# writes nothing but a warning.
gui::pause 200
gui::fit

# cells and macros only
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Shape Types/Pin Names" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Misc/Instances/Blockages" visible false

# Standard cells are filled in a highlight colour of their own, because their
# outlines compress so badly that the picture would pass 300 kB, and the
# viewer stops drawing them at coarse resolutions.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE" && ![$master isFiller]} {
        gui::highlight_inst [$inst getName] 5
    }
}

# macro groups and their colours
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set groups {hot0 cold hot1 staging}
set group_highlight {hot0 2 cold 1 hot1 7 staging 6}
set group_colour {hot0 #30e0e0 cold #f0f040 hot1 #7090ff}
foreach group $groups {
    dict set group_boxes $group {}
}

# A level whose top only wraps the block, such as tsu_h2, names the
# instance that holds it.
set prefix ""
if {[info exists ::env(PICTURE_INSTANCE_PREFIX)]} {
    set prefix $::env(PICTURE_INSTANCE_PREFIX)
}

# macros
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    if {![string equal -length [string length $prefix] $prefix $name]} {
        error "macro $name is not under $prefix"
    }
    set local [string range $name [string length $prefix] end]
    switch -glob -- $local {
        g_hot*.u_p0_slice.* { set group hot0 }
        g_hot*.u_p1_slice.* { set group hot1 }
        g_cold* { set group cold }
        u_control.u_updater.* { set group staging }
        default { error "macro $name belongs to no group of the floorplan" }
    }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / $dbu}]
    set y0 [expr {[$box yMin] / $dbu}]
    set x1 [expr {[$box xMax] / $dbu}]
    set y1 [expr {[$box yMax] / $dbu}]
    dict lappend group_boxes $group [list $x0 $y0 $x1 $y1]
    gui::highlight_inst $name [dict get $group_highlight $group]

    # Tn and Bn as in the plan's drawing
    if {[regexp {^g_(hot|cold)\\?\[([0-9]+)\\?\]} $local -> kind index]} {
        set tag [expr {$kind eq "hot" ? "T$index" : "B$index"}]
        gui::add_label [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $tag center white 14
        dict lappend pair_halves [list $tag $y0] [list $x0 $y0 $x1 $y1]
    }
}
foreach group $groups {
    if {[llength [dict get $group_boxes $group]] == 0} {
        error "no macro of the $group group in $::env(PICTURE_DEF)"
    }
}

# extent of a set of boxes
proc row_extent {boxes} {
    set x0 [lindex $boxes 0 0]
    set y0 [lindex $boxes 0 1]
    set x1 [lindex $boxes 0 2]
    set y1 [lindex $boxes 0 3]
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        set x0 [expr {min($x0, $bx0)}]
        set y0 [expr {min($y0, $by0)}]
        set x1 [expr {max($x1, $bx1)}]
        set y1 [expr {max($y1, $by1)}]
    }
    return [list $x0 $y0 $x1 $y1]
}

# Rows are the table and bank macros that share a south edge, north first.
# The block has three rows, one a group, and the two-table derivative two,
# one a pipe with its cold banks in the middle.
set row_groups {}
foreach group {hot0 cold hot1} {
    foreach box [dict get $group_boxes $group] {
        set row [lindex $box 1]
        dict lappend row_boxes $row $box
        if {![dict exists $row_groups $row] || $group ni [dict get $row_groups $row]} {
            dict lappend row_groups $row $group
        }
    }
}
set rows [lsort -real -decreasing [dict keys $row_boxes]]
foreach row $rows {
    dict set extent $row [row_extent [dict get $row_boxes $row]]
}
set row_title {hot0 "pipe 0 hot row" cold "cold row" hot1 "pipe 1 hot row" {hot0 cold} "pipe 0 row" {cold hot1} "pipe 1 row"}

set die [$block getDieArea]
set die_x0 [expr {[$die xMin] / $dbu}]
set die_y0 [expr {[$die yMin] / $dbu}]
set die_x1 [expr {[$die xMax] / $dbu}]
set die_y1 [expr {[$die yMax] / $dbu}]
set legend_x [expr {$die_x1 + 4}]
set note_y [expr {$die_y0 - 5}]

# row names in the margin on the east, in the colour of the row's tables
foreach row $rows {
    set present [dict get $row_groups $row]
    if {![dict exists $row_title $present]} {
        error "a row holds the groups $present"
    }
    set lead [lsearch -inline -not $present cold]
    if {$lead eq ""} {
        set lead cold
    }
    lassign [dict get $extent $row] x0 y0 x1 y1
    gui::add_label $legend_x [expr {($y0 + $y1) / 2}] [dict get $row_title $present] "left center" \
        [dict get $group_colour $lead] 12
}
lassign [row_extent [dict get $group_boxes staging]] x0 y0 x1 y1
gui::add_label [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] staging center white 9

# channels between the rows
set channel_colour #b0b0b0
foreach north [lrange $rows 0 end-1] south [lrange $rows 1 end] {
    set y [expr {([lindex [dict get $extent $north] 1] + [lindex [dict get $extent $south] 3]) / 2}]
    gui::add_label $legend_x $y channel "left center" $channel_colour 10
}

# The pair channels line up in every row, so the north row gives their
# places.
dict for {key halves} $pair_halves {
    if {[lindex $key 1] != [lindex $rows 0]} {
        continue
    }
    lassign [lsort -real -index 0 $halves] low high
    gui::add_label [expr {([lindex $low 2] + [lindex $high 0]) / 2}] $note_y c center $channel_colour 10
}

# bands on either side of the rows
lassign [row_extent [concat {*}[dict values $row_boxes]]] rows_x0 - rows_x1
gui::add_label [expr {($die_x0 + $rows_x0) / 2}] $note_y "west band" center $channel_colour 10
gui::add_label [expr {($rows_x1 + $die_x1) / 2}] $note_y "east band" center $channel_colour 10
gui::add_label $legend_x $note_y [format "die %.1f x %.1f um" [expr {$die_x1 - $die_x0}] \
    [expr {$die_y1 - $die_y0}]] "left center" $channel_colour 9

# wire tints of the blend step
set wire_y [expr {$die_y1 - 3}]
foreach {text colour} {"M6 wires" #78b4ff "M7 wires" #ff96dc "M2 to M5 wires" #b0b0b0} {
    gui::add_label $legend_x $wire_y $text "left center" $colour 9
    set wire_y [expr {$wire_y - 5}]
}

# The margin on the east holds the row names.
set picture_area [list [expr {$die_x0 - 2}] [expr {$die_y0 - 10}] [expr {$die_x1 + 50}] [expr {$die_y1 + 2}]]

# The floorplan and each routing layer are saved as images of their own, and
# the blend step dims the routing over the floorplan. The viewer can't dim the
# routing itself, because a pixel holds several wires and their translucent
# colours add up to solid.
proc save_picture_layers {area} {
    set folder $::env(PICTURE_LAYERS)
    file delete -force $folder
    file mkdir $folder
    save_image -area $area -resolution $::env(PICTURE_RESOLUTION) $folder/floorplan.ppm

    # signal wires alone, white on black
    gui::clear_highlights -1
    gui::clear_labels
    gui::set_display_controls "Instances/*" visible false
    gui::set_display_controls "Misc/*" visible false
    gui::set_display_controls "Shape Types/*" visible false
    gui::set_display_controls "Shape Types/Routing/Segments" visible true
    gui::set_display_controls "Layers/*" visible false

    # The die outline stays in every view, so an image with no layer lets the
    # blend step take it out.
    save_image -area $area -resolution $::env(PICTURE_RESOLUTION) $folder/blank.ppm
    set routing_layers {M2 M3 M4 M5 M6 M7}
    foreach layer $routing_layers {
        gui::set_display_controls "Layers/$layer" visible true
        gui::set_display_controls "Layers/$layer" color #ffffff
        save_image -area $area -resolution $::env(PICTURE_RESOLUTION) $folder/$layer.ppm
        gui::set_display_controls "Layers/$layer" visible false
    }

    foreach name [list floorplan blank {*}$routing_layers] {
        if {![file exists $folder/$name.ppm]} {
            error "no image written to $folder/$name.ppm"
        }
    }
}

# The ECO picture adds its marks before it saves.
if {[info exists picture_marks_pending]} {
    return
}
save_picture_layers $picture_area
