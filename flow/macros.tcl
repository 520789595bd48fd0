# SRAM placement by role

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# hot rows north and south with the cold banks between them, unless a
# level's settings ask for two rows
if {![info exists macro_rows]} {
    set macro_rows 3
}

# least space between neighbouring pairs
if {![info exists pair_gap]} {
    set pair_gap 0.0
}

# sort the macros by role
set hot {}
set cold {}
set staging {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp $hot_pattern $name -> table pipe half]} {
        dict set hot $pipe $table $half $inst
    } elseif {[regexp $cold_pattern $name -> bank half]} {
        dict set cold $bank $half $inst
    } elseif {[[$inst getMaster] getName] eq $staging_master} {
        lappend staging $inst
    } else {
        error "macro $name matches no role"
    }
}
set hot_tables [dict size [dict get $hot 0]]
if {[dict size $hot] != 2 || [dict size [dict get $hot 1]] != $hot_tables
    || $hot_tables < 2 || $hot_tables > 4 || [dict size $cold] != 4 || [llength $staging] != 2} {
    error "expected two pipes of 2 to 4 hot tables, 4 cold banks and 2 staging SRAMs"
}

# The SRAM pins are M4 stubs on the west edge, 60 nm above a multiple of
# 48 nm. A corner on the 48 nm grid puts them on M4 tracks, and the x step
# puts the pin of an upright or mirrored macro on an M5 track.
proc on_grid {value step offset rounding} {
    set steps [expr {($value - $offset) / $step}]
    switch $rounding {
        floor { set steps [expr {floor($steps + 1e-6)}] }
        ceil { set steps [expr {ceil($steps - 1e-6)}] }
        default { set steps [expr {round($steps)}] }
    }
    expr {$steps * $step + $offset}
}
proc put_macro {inst x y orientation {x_rounding round} {y_rounding round}} {
    set width [expr {[[$inst getMaster] getWidth] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
    set x_offset [expr {$orientation eq "MY" ? 0.024 - $width : 0}]
    set x [on_grid $x 0.048 $x_offset $x_rounding]
    set y [on_grid $y 0.048 0 $y_rounding]
    place_macro -macro_name [$inst getName] -location [list [format %.3f $x] [format %.3f $y]] \
        -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# A table is a face-to-face pair: the low half mirrored on the west side and
# the high half upright on the east side, pins facing the channel between.
set sram [[dict get $cold 0 low] getMaster]
set sram_width [expr {[$sram getWidth] / double($dbu)}]
set sram_height [expr {[$sram getHeight] / double($dbu)}]
set pair_width [expr {2 * $sram_width + $table_channel}]
proc place_row {pairs y {y_rounding round}} {
    global core_left core_right west_band east_band pair_width sram_width table_channel pair_gap
    set start [expr {$core_left + $west_band}]
    set span [expr {$core_right - $east_band - $start}]
    set count [llength $pairs]
    set gap [expr {$count > 1 ? ($span - $count * $pair_width) / ($count - 1) : 0}]
    if {$gap < $pair_gap} {
        error "row of $count tables needs [expr {$count * $pair_width + ($count - 1) * $pair_gap}] um, core gives $span"
    }
    set x $start
    foreach pair $pairs {
        put_macro [dict get $pair low] $x $y MY round $y_rounding
        put_macro [dict get $pair high] [expr {$x + $sram_width + $table_channel}] $y R0 round $y_rounding
        set x [expr {$x + $pair_width + $gap}]
    }
}

set north_pairs [lmap table [lsort -integer [dict keys [dict get $hot 0]]] { dict get $hot 0 $table }]
set south_pairs [lmap table [lsort -integer [dict keys [dict get $hot 1]]] { dict get $hot 1 $table }]
set cold_pairs [lmap bank {0 1 2 3} { dict get $cold $bank }]
set centre [expr {($core_bottom + $core_top) / 2}]

if {$macro_rows == 2} {
    # Two rows that follow the pipes, each pipe's cold banks in the middle of
    # its row between its hot tables, so that the crossbars sit in the
    # channel between the rows.
    set half [expr {[llength $north_pairs] / 2}]
    set north_pairs [concat [lrange $north_pairs 0 $half-1] [lrange $cold_pairs 0 1] [lrange $north_pairs $half end]]
    set south_pairs [concat [lrange $south_pairs 0 $half-1] [lrange $cold_pairs 2 3] [lrange $south_pairs $half end]]
    place_row $north_pairs [expr {$core_top - $sram_height}] floor
    place_row $south_pairs $core_bottom ceil
} else {
    # pipe 0 along the north edge, pipe 1 along the south edge
    place_row $north_pairs [expr {$core_top - $sram_height}] floor
    place_row $south_pairs $core_bottom ceil

    # cold banks upright in the centre row, banks 0 and 1 on the west side
    place_row $cold_pairs [expr {$centre - $sram_height / 2}]
}

# staging SRAMs on the west edge, mirrored to face the updater, with a gap at
# the centre line for the commit and clock pins
set staging_height [expr {[[[lindex $staging 0] getMaster] getHeight] / double($dbu)}]
set staging [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $staging]
put_macro [lindex $staging 0] $core_left [expr {$centre + $staging_gap / 2}] MY ceil ceil
put_macro [lindex $staging 1] $core_left [expr {$centre - $staging_gap / 2 - $staging_height}] MY ceil floor

# halos, which the taps step cuts the rows to
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        odb::dbBox_create $inst $halo $halo $halo $halo
    }
}
