# Spare clusters and the metal revision's tie pairs, placed and fixed on the
# grid before global placement, by the settings of the level that sources this

# instance names under a top's instance, where a level has one
if {![info exists instance_prefix]} {
    set instance_prefix {}
}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_llx [$core xMin]
set core_lly [$core yMin]
set core_urx [$core xMax]
set core_ury [$core yMax]

# Free spans of each row, cut by the cells already placed (taps), which
# every later placement updates. Rows stop at the macro halos.
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    dict set rows [$row getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient] \
        $site_width [list [list [$box xMin] [$box xMax]]]]
}

proc take_span {row_name x1 x2} {
    global rows
    set row [dict get $rows $row_name]
    set free {}
    foreach span [lindex $row 6] {
        lassign $span a b
        if {$x2 <= $a || $x1 >= $b} {
            lappend free $span
            continue
        }
        if {$a < $x1} {
            lappend free [list $a $x1]
        }
        if {$x2 < $b} {
            lappend free [list $x2 $b]
        }
    }
    dict set rows $row_name [lreplace $row 6 6 $free]
}

foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict for {name row} $rows {
        if {[$box yMin] < [lindex $row 3] && [$box yMax] > [lindex $row 1]} {
            take_span $name [$box xMin] [$box xMax]
        }
    }
}

# The free place nearest to (x, y) for a row of cells of the given width,
# with its centre inside the box, or {} if there is none.
proc find_place {x y width box} {
    global rows
    lassign $box bx1 by1 bx2 by2
    set best {}
    set best_cost {}
    dict for {name row} $rows {
        lassign $row rx1 ry1 rx2 ry2 orient site spans
        set row_y [expr {($ry1 + $ry2) / 2}]
        if {$row_y < $by1 || $row_y >= $by2} continue
        foreach span $spans {
            lassign $span a b
            # left edge on the site grid, centre as near to x as the span allows
            set left [expr {$x - $width / 2}]
            set left [expr {max($a, min($left, $b - $width))}]
            set left [expr {$rx1 + int(ceil(($left - $rx1) / double($site))) * $site}]
            if {$left + $width > $b} continue
            set centre [expr {$left + $width / 2}]
            if {$centre < $bx1 || $centre >= $bx2} continue
            set cost [expr {abs($centre - $x) + abs($row_y - $y)}]
            if {$best_cost eq {} || $cost < $best_cost} {
                set best_cost $cost
                set best [list $name $left $ry1 $orient]
            }
        }
    }
    return $best
}

# FIRM is fixed for every placer and is written as FIXED in the DEF. The
# layout tool takes no FIXED here.
proc place_fixed {inst place} {
    lassign $place row_name left bottom orient
    $inst setOrient $orient
    $inst setLocation $left $bottom
    $inst setPlacementStatus FIRM
}

# cluster contents, in row order
set cluster_masters {}
set cluster_width 0
foreach {base count} $spare_cells {
    set master [$db findMaster ${base}_ASAP7_75t_L]
    if {$master eq "NULL"} {
        error "spares: no master ${base}_ASAP7_75t_L"
    }
    for {set k 1} {$k <= $count} {incr k} {
        lappend cluster_masters [list $base $k $master]
        incr cluster_width [$master getWidth]
    }
}

# Slivers of row too narrow for a cluster, between the halves of a table,
# are blocked, so that no cell lands beyond the clusters' reach.
set slivers {}
dict for {name row} $rows {
    lassign $row rx1 ry1 rx2 ry2 orient site spans
    foreach span $spans {
        lassign $span a b
        if {$b - $a < $cluster_width} {
            dict lappend slivers "$a $b" [list $ry1 $ry2]
        }
    }
}
set blockages 0
dict for {span heights} $slivers {
    lassign $span a b
    set heights [lsort -integer -index 0 $heights]
    lassign [lindex $heights 0] low high
    foreach height [lrange $heights 1 end] {
        lassign $height y1 y2
        if {$y1 == $high} {
            set high $y2
            continue
        }
        odb::dbBlockage_create $block $a $low $b $high
        incr blockages
        lassign $height low high
    }
    odb::dbBlockage_create $block $a $low $b $high
    incr blockages
}
puts "spares: $blockages placement blockages over slivers narrower than a cluster"

set cluster_count 0
proc add_cluster {place} {
    global block cluster_masters cluster_count spare_high_inputs
    incr cluster_count
    set cluster [format spare_c%02d $cluster_count]
    lassign $place row_name left bottom orient
    set x $left
    set cells {}
    foreach entry $cluster_masters {
        lassign $entry base k master
        set inst [odb::dbInst_create $block $master ${cluster}_${base}_$k]
        place_fixed $inst [list $row_name $x $bottom $orient]
        incr x [$master getWidth]
        lappend cells $base $inst
    }
    take_span $row_name $left $x

    # inputs tied through the cluster's own tie cells, outputs open
    set high [odb::dbNet_create $block ${cluster}_high]
    set low [odb::dbNet_create $block ${cluster}_low]
    foreach {base inst} $cells {
        switch -glob $base {
            TIEHI* { [$inst findITerm H] connect $high }
            TIELO* { [$inst findITerm L] connect $low }
            default {
                set net [expr {$base in $spare_high_inputs ? $high : $low}]
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} {
                        $iterm connect $net
                    }
                }
            }
        }
    }
    foreach {base inst} $cells {
        $inst setDoNotTouch 1
    }
    $high setDoNotTouch 1
    $low setDoNotTouch 1
    return $cluster
}

proc um {value} {
    global dbu
    format %.2f [expr {$value / double($dbu)}]
}

# standard-cell area of a box, from the free spans of the rows
proc row_area {box} {
    global rows
    lassign $box bx1 by1 bx2 by2
    set area 0.0
    dict for {name row} $rows {
        lassign $row rx1 ry1 rx2 ry2 orient site spans
        if {$ry1 < $by1 || $ry2 > $by2} continue
        foreach span $spans {
            lassign $span a b
            set length [expr {min($b, $bx2) - max($a, $bx1)}]
            if {$length > 0} {
                set area [expr {$area + double($length) * ($ry2 - $ry1)}]
            }
        }
    }
    return $area
}

# Tiles of about spare_pitch um that divide the core evenly, taken row by
# row in a serpentine. Standard-cell area is counted up over the tiles, and
# a tile gets a cluster each time the count passes a whole tile, so there is
# one cluster for each tile of area. Tiles of the east band and of the
# north-west corner count twice and are taken in halves.
set columns [expr {max(1, round(($core_urx - $core_llx) / ($spare_pitch * $dbu)))}]
set tiers [expr {max(1, round(($core_ury - $core_lly) / ($spare_pitch * $dbu)))}]
set tile_width [expr {($core_urx - $core_llx) / $columns}]
set tile_height [expr {($core_ury - $core_lly) / $tiers}]
set tile_area [expr {double($tile_width) * $tile_height}]
set east_x [expr {$core_urx - round($east_band * $dbu)}]
set corner_x [expr {$core_llx + round($spare_corner * $dbu)}]
set corner_y [expr {$core_ury - round($spare_corner * $dbu)}]
set clusters {}
set grid_clusters 0
set dense_clusters 0
set counted [expr {$tile_area / 2}]
for {set row 0} {$row < $tiers} {incr row} {
    for {set step_column 0} {$step_column < $columns} {incr step_column} {
        set column [expr {$row % 2 ? $columns - 1 - $step_column : $step_column}]
        set tx [expr {$core_llx + $column * $tile_width}]
        set ty [expr {$core_lly + $row * $tile_height}]
        set tx2 [expr {$tx + $tile_width}]
        set ty2 [expr {$ty + $tile_height}]
        set cx [expr {($tx + $tx2) / 2}]
        set cy [expr {($ty + $ty2) / 2}]
        set dense [expr {$cx >= $east_x || ($cx < $corner_x && $cy >= $corner_y)}]
        if {$dense} {
            set boxes [list [list $tx $ty $tx2 $cy] [list $tx $cy $tx2 $ty2]]
        } else {
            set boxes [list [list $tx $ty $tx2 $ty2]]
        }
        foreach box $boxes {
            set counted [expr {$counted + [row_area $box] * ($dense ? 2 : 1)}]
            if {$counted < $tile_area} continue
            lassign $box bx1 by1 bx2 by2
            set place [find_place [expr {($bx1 + $bx2) / 2}] [expr {($by1 + $by2) / 2}] $cluster_width $box]
            if {$place eq {}} continue
            add_cluster $place
            lappend clusters $place
            set counted [expr {$counted - $tile_area}]
            if {$dense} {
                incr dense_clusters
            } else {
                incr grid_clusters
            }
        }
    }
}
puts "spares: $grid_clusters clusters on the grid, $dense_clusters in the east band and north-west corner"

# Manhattan distance from a point to the nearest cluster
proc cluster_distance {x y} {
    global clusters cluster_width
    set best {}
    foreach place $clusters {
        lassign $place row_name left bottom
        set dx [expr {max(0, max($left - $x, $x - $left - $cluster_width))}]
        set dy [expr {abs($bottom - $y)}]
        if {$best eq {} || $dx + $dy < $best} {
            set best [expr {$dx + $dy}]
        }
    }
    return $best
}

# Standard-cell area left more than spare_reach um from every cluster gets
# clusters of its own, the farthest first. Slivers too narrow for a
# cluster, between the halves of a table, are left out.
set reach [expr {round($spare_reach * $dbu)}]
set step [expr {round($dbu)}]
set added 0
while {1} {
    set worst 0
    set worst_point {}
    dict for {name row} $rows {
        lassign $row rx1 ry1 rx2 ry2 orient site spans
        foreach span $spans {
            lassign $span a b
            if {$b - $a < $cluster_width} continue
            for {set x $a} {$x <= $b} {incr x $step} {
                set distance [cluster_distance $x $ry1]
                if {$distance > $worst} {
                    set worst $distance
                    set worst_point [list $x $ry1]
                }
            }
        }
    }
    if {$worst <= $reach} break
    lassign $worst_point x y
    foreach half [list [expr {$reach / 2}] $reach] {
        set place [find_place $x $y $cluster_width [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]]
        if {$place ne {}} break
    }
    if {$place eq {}} {
        error "spares: no room for a cluster near [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] um"
    }
    add_cluster $place
    lappend clusters $place
    incr added
}
puts "spares: $added clusters added where standard cells were more than $spare_reach um from a cluster"

# The count carried from tile to tile can leave a doubled region one
# cluster short of its own share. A level that sets spare_dense_floor, in
# um2, gives the east band and the north-west corner at least one cluster
# for each spare_dense_floor um2 of their free row area, each added at the
# point of the region farthest from every cluster.
if {[info exists spare_dense_floor]} {
    foreach {region box} [list "east band" [list $east_x $core_lly $core_urx $core_ury] \
                               "north-west corner" [list $core_llx $corner_y $corner_x $core_ury]] {
        lassign $box bx1 by1 bx2 by2
        set need [expr {int(ceil([row_area $box] / ($spare_dense_floor * $dbu * $dbu)))}]
        set have 0
        foreach place $clusters {
            lassign $place row_name left bottom
            set centre [expr {$left + $cluster_width / 2}]
            if {$centre >= $bx1 && $centre < $bx2 && $bottom >= $by1 && $bottom < $by2} {
                incr have
            }
        }
        set floor_added 0
        while {$have < $need} {
            set worst -1
            set worst_point {}
            dict for {name row} $rows {
                lassign $row rx1 ry1 rx2 ry2 orient site spans
                if {$ry1 < $by1 || $ry2 > $by2} continue
                foreach span $spans {
                    lassign $span a b
                    set a [expr {max($a, $bx1)}]
                    set b [expr {min($b, $bx2)}]
                    for {set x $a} {$x <= $b} {incr x $step} {
                        set distance [cluster_distance $x $ry1]
                        if {$distance > $worst} {
                            set worst $distance
                            set worst_point [list $x $ry1]
                        }
                    }
                }
            }
            if {$worst_point eq {}} {
                error "spares: no row in the $region for its cluster floor of $need"
            }
            lassign $worst_point x y
            set place [find_place $x $y $cluster_width $box]
            if {$place eq {}} {
                error "spares: no room for a cluster in the $region near [um $x] [um $y] um"
            }
            add_cluster $place
            lappend clusters $place
            incr have
            incr floor_added
        }
        puts "spares: $have clusters in the $region for its floor of $need, $floor_added added"
    }
}

# Each pipe's S7 error and valid registers are held in a column at the
# east edge, beside their outputs, so that a change to the error bit stays
# local. One cluster stands in each column.
foreach {pipe pattern} $spare_error_pins {
    set low_y $core_ury
    set high_y $core_lly
    set outputs 0
    foreach bterm [$block getBTerms] {
        if {![string match $pattern [$bterm getName]]} continue
        incr outputs
        set box [$bterm getBBox]
        set low_y [expr {min($low_y, [$box yMin])}]
        set high_y [expr {max($high_y, [$box yMax])}]
    }
    set margin [expr {round($spare_column_margin * $dbu)}]
    set region [odb::dbRegion_create $block ${pipe}_error_column]
    odb::dbBox_create $region [expr {$core_urx - round($spare_column_width * $dbu)}] [expr {$low_y - $margin}] \
        $core_urx [expr {$high_y + $margin}]
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region ${pipe}_error_column]
    set members 0
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[regexp "^[string map {. \\.} $instance_prefix]u_${pipe}_result\\.s7_(error|valid)\\\[\\d\\\]" $name]} {
            $group addInst $inst
            incr members
        }
    }
    if {$members != 2 * $outputs} {
        error "spares: $members S7 error and valid registers in the $pipe column, not [expr {2 * $outputs}]"
    }
}

# one cluster at the east edge beside each pipe's error outputs
foreach {pipe pattern} $spare_error_pins {
    set sum 0
    set count 0
    foreach bterm [$block getBTerms] {
        if {![string match $pattern [$bterm getName]]} continue
        set box [$bterm getBBox]
        incr sum [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
    }
    if {$count == 0} {
        error "spares: no port matches $pattern"
    }
    set y [expr {$sum / $count}]
    set place [find_place $core_urx $y $cluster_width [list $east_x $core_lly $core_urx $core_ury]]
    if {$place eq {}} {
        error "spares: no room beside the $pipe error outputs"
    }
    set cluster [add_cluster $place]
    lappend clusters $place
    puts "spares: $cluster beside the $pipe error outputs at [um [lindex $place 1]] [um [lindex $place 2]] um"
}

# The revision's tie pairs stand side by side in the north-west corner,
# near the AHB slave's read data registers.
set pair_x [expr {$core_llx + round($spare_corner * $dbu / 2)}]
set pair_y [expr {$core_ury - round($spare_corner * $dbu / 4)}]
for {set bit 0} {$bit < 4} {incr bit} {
    set high [$block findInst "${instance_prefix}u_control.u_ahb_slave.g_revision\[$bit\].u_bit.u_high"]
    set low [$block findInst "${instance_prefix}u_control.u_ahb_slave.g_revision\[$bit\].u_bit.u_low"]
    if {$high eq "NULL" || $low eq "NULL"} {
        error "spares: revision bit $bit has lost a tie cell"
    }
    set width [expr {[[$high getMaster] getWidth] + [[$low getMaster] getWidth]}]
    set place [find_place $pair_x $pair_y $width [list $core_llx $corner_y $corner_x $core_ury]]
    if {$place eq {}} {
        error "spares: no room for revision bit $bit"
    }
    lassign $place row_name left bottom orient
    place_fixed $high $place
    place_fixed $low [list $row_name [expr {$left + [[$high getMaster] getWidth]}] $bottom $orient]
    take_span $row_name $left [expr {$left + $width}]
    foreach inst [list $high $low] {
        $inst setDoNotTouch 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                [$iterm getNet] setDoNotTouch 1
            }
        }
    }
    puts "spares: revision bit $bit at [um $left] [um $bottom] um"
}

global_connect
puts "spares: $cluster_count clusters, [expr {$cluster_count * [llength $cluster_masters]}] cells"

write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
