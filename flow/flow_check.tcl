# Floorplan and scan targets, checked on a placed DEF

source $::env(FLOW_DIR)/settings.tcl
if {[info exists ::env(FLOW_LEVEL_SETTINGS)]} {
    source $::env(FLOW_LEVEL_SETTINGS)
}
if {![info exists macro_rows]} {
    set macro_rows 3
}
if {![info exists macro_count]} {
    set macro_count 26
}
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set failures {}
set checks 0

proc check {name condition detail} {
    global failures checks
    incr checks
    if {$condition} {
        puts "pass: $name: $detail"
    } else {
        puts "FAIL: $name: $detail"
        lappend failures $name
    }
}
proc um {value} {
    global dbu
    expr {$value / double($dbu)}
}
proc plain_name {object} {
    string map {\\ {}} [$object getName]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# outline
check "die ratio" [expr {abs($die_width / $die_height - $die_aspect) < 0.002}] \
    [format "%.3f x %.3f um is %.4f:1" $die_width $die_height [expr {$die_width / $die_height}]]

# utilization of cells, taps and macros over the core
set cell_area 0.0
set macro_area 0.0
set cells {}
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
        lappend cells $inst
    }
}
set utilization [expr {($cell_area + $macro_area) / ([um [$core dx]] * [um [$core dy]])}]
check "utilization" [expr {$utilization >= $target_utilization - 0.02 && $utilization <= $target_utilization + 0.05}] \
    [format "%.1f%% against %.0f%% at the floorplan" [expr {100 * $utilization}] [expr {100 * $target_utilization}]]

# macros: count, orientation, grid and tracks, halos, rows
set orientations {}
set off_grid {}
set off_track {}
set no_halo {}
set m4_pitch 48
set m4_offset 12
foreach inst $macros {
    set orientation [$inst getOrient]
    if {$orientation ni {R0 MY}} {
        lappend orientations "[plain_name $inst] $orientation"
    }
    set halo [$inst getHalo]
    if {$halo eq "NULL" || [$halo xMin] < round($macro_halo * $dbu) || [$halo yMin] < round($macro_halo * $dbu)} {
        lappend no_halo [plain_name $inst]
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set box [$iterm getBBox]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {($y - $m4_offset) % $m4_pitch != 0} {
            lappend off_track [plain_name $inst]
            break
        }
    }
}
check "macro count" [expr {[llength $macros] == $macro_count}] "[llength $macros] macros, $macro_count planned"
check "macro orientation" [expr {![llength $orientations]}] "turned: $orientations"
check "macro pins on tracks" [expr {![llength $off_track]}] "off the M4 tracks: $off_track"
check "macro halos" [expr {![llength $no_halo]}] "no halo of $macro_halo um: $no_halo"

# roles by place: pipe 0 copies north, pipe 1 copies south, cold banks on the
# centre line or, in two rows, banks 0 and 1 north, staging SRAMs in the west
# band
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set west_limit [expr {[$core xMin] + round($west_band * $dbu)}]
set misplaced {}
foreach inst $macros {
    set name [plain_name $inst]
    set box [$inst getBBox]
    if {[regexp $hot_pattern $name -> table pipe half]} {
        set good [expr {$pipe == 0 ? [$box yMin] > $centre_y : [$box yMax] < $centre_y}]
        set good [expr {$good && [$inst getOrient] eq ($half eq "low" ? "MY" : "R0")}]
    } elseif {[regexp $cold_pattern $name -> bank half] && $macro_rows == 2} {
        set good [expr {$bank < 2 ? [$box yMin] > $centre_y : [$box yMax] < $centre_y}]
        set good [expr {$good && [$inst getOrient] eq ($half eq "low" ? "MY" : "R0")}]
    } elseif {[regexp $cold_pattern $name -> bank half]} {
        set good [expr {[$box yMin] < $centre_y && [$box yMax] > $centre_y && [$inst getOrient] eq ($half eq "low" ? "MY" : "R0")}]
    } else {
        set good [expr {[$box xMax] <= $west_limit}]
    }
    if {!$good} {
        lappend misplaced $name
    }
}
check "macro rows" [expr {![llength $misplaced]}] "out of their row or side: $misplaced"

# keep-outs: no cell and no row inside a macro's halo
set keep_outs {}
foreach inst $macros {
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set margin [expr {$halo eq "NULL" ? 0 : [$halo xMin]}]
    lappend keep_outs [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
proc overlaps {box keep_out} {
    lassign $keep_out left bottom right top
    expr {[$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $top && [$box yMax] > $bottom}
}
set intruders {}
foreach inst $cells {
    set box [$inst getBBox]
    foreach keep_out $keep_outs {
        if {[overlaps $box $keep_out]} {
            lappend intruders [plain_name $inst]
            break
        }
    }
}
set row_hits 0
foreach row [$block getRows] {
    foreach keep_out $keep_outs {
        if {[overlaps [$row getBBox] $keep_out]} {
            incr row_hits
        }
    }
}
check "keep-outs" [expr {![llength $intruders] && !$row_hits}] \
    "[llength $intruders] cells ([lrange $intruders 0 4]) and $row_hits rows in macro halos"

# pins: edge, half, layer and order
proc pin_place {bterm} {
    global die
    set pin [lindex [$bterm getBPins] 0]
    if {$pin eq ""} {
        return {}
    }
    set box [lindex [$pin getBoxes] 0]
    if {[$box xMin] <= [$die xMin]} {
        set edge west
    } elseif {[$box xMax] >= [$die xMax]} {
        set edge east
    } elseif {[$box yMax] >= [$die yMax]} {
        set edge north
    } elseif {[$box yMin] <= [$die yMin]} {
        set edge south
    } else {
        set edge inside
    }
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
        [[$box getTechLayer] getName] $edge
}
set pin_faults {}
set east_pins {}
set die_centre [expr {([$die yMin] + [$die yMax]) / 2}]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set place [pin_place $bterm]
    if {![llength $place]} {
        lappend pin_faults "$name unplaced"
        continue
    }
    lassign $place x y layer edge
    switch -glob $name {
        p0_req_* - p1_req_* - commit_* - cold_phase - lookup_ready - clk - rst_n { set want west }
        p0_rsp_* - p1_rsp_* { set want east }
        ahb_* - hclk - hresetn { set want north }
        scan_* { set want south }
        default { set want unknown }
    }
    if {$edge ne $want} {
        lappend pin_faults "$name on $edge, not $want"
    }
    set layer_level [[$tech findLayer $layer] getRoutingLevel]
    if {$layer_level > 7} {
        lappend pin_faults "$name on $layer"
    }
    if {[string match p?_r* $name]} {
        set north_half [expr {$y > $die_centre}]
        if {[string match p0_* $name] != $north_half} {
            lappend pin_faults "$name in the wrong half"
        }
    }
    if {$want eq "east"} {
        if {$layer ni $east_layers} {
            lappend pin_faults "$name on $layer"
        }
        lappend east_pins [list $y $name]
    }
    if {$want eq "north" && $x > $west_limit} {
        lappend pin_faults "$name east of the west band"
    }
}
check "pin sides" [expr {![llength $pin_faults]}] "[llength $pin_faults] faults: [lrange $pin_faults 0 5]"

# east pins in bit order: per pipe, each hot table's valid, error and data,
# then cold, from north to south
proc bits {prefix count} {
    set names {}
    for {set bit 0} {$bit < $count} {incr bit} {
        lappend names "$prefix\[$bit\]"
    }
    return $names
}
set hot_tables [llength [lsearch -all [lmap pair $east_pins { lindex $pair 1 }] p0_rsp_hot_valid*]]
set expected {}
foreach pipe {0 1} {
    for {set table 0} {$table < $hot_tables} {incr table} {
        lappend expected "p${pipe}_rsp_hot_valid\[$table\]" "p${pipe}_rsp_hot_error\[$table\]"
        foreach bit [bits p${pipe}_rsp_hot_data [expr {114 * $hot_tables}]] {
            if {[scan [lindex [split $bit {[]}] 1] %d index] && $index / 114 == $table} {
                lappend expected $bit
            }
        }
    }
    lappend expected p${pipe}_rsp_cold_valid p${pipe}_rsp_cold_error {*}[bits p${pipe}_rsp_cold_data 114]
}
set placed [lmap pair [lsort -real -decreasing -index 0 $east_pins] { lindex $pair 1 }]
check "east pin order" [expr {$placed eq $expected}] \
    "first difference at [lindex $placed [lsearch -not -exact [lmap a $placed b $expected {expr {$a eq $b}}] 1]]"

# signal layers
lassign [split $signal_layers -] lowest highest
set lowest_level [[$tech findLayer $lowest] getRoutingLevel]
set highest_level [[$tech findLayer $highest] getRoutingLevel]
set wires_above 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [odb::getWireShapes $wire] {
        if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > 7} {
            incr wires_above
        }
    }
}
check "signal layers" [expr {$lowest_level >= 1 && $highest_level <= 7 && !$wires_above}] \
    "settings give $signal_layers, $wires_above signal wires above M7"

# Vt mix
set slvt 0
set counted 0
foreach inst $cells {
    set name [[$inst getMaster] getName]
    if {[string match TAPCELL* $name]} continue
    incr counted
    if {[string match *_ASAP7_75t_SL $name]} {
        incr slvt
    }
}
check "SLVT share" [expr {$slvt <= 0.25 * $counted}] [format "%.1f%% of %d cells" [expr {100.0 * $slvt / $counted}] $counted]

# scan: every flop a scan flop, sixteen chains by clock, none ending on a
# synchronizer's first stage
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}
proc clock_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            return none
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return none
        }
        set net [$input getNet]
    }
    return none
}
set plain_flops {}
set scan_flops {}
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master]} {
        lappend plain_flops [plain_name $inst]
    } elseif {[string match SDF* $master]} {
        dict set scan_flops $inst 0
    }
}
check "scan flops" [expr {![llength $plain_flops] && [dict size $scan_flops]}] \
    "[llength $plain_flops] plain flops ([lrange $plain_flops 0 3]), [dict size $scan_flops] scan flops"

# a buffer or an inverter: one input A and one output Y
proc repeater {master} {
    set pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            lappend pins [$mterm getName]
        }
    }
    expr {[lsort $pins] eq {A Y}}
}

# nets that a net reaches through buffers and inverters alone
proc repeated {net} {
    set reached [list $net]
    set frontier [list $net]
    for {set step 0} {$step < 8 && [llength $frontier]} {incr step} {
        set further {}
        foreach hop $frontier {
            foreach iterm [$hop getITerms] {
                if {![$iterm isInputSignal] || ![repeater [[$iterm getInst] getMaster]]} continue
                set output [[$iterm getInst] findITerm Y]
                if {[$output getNet] ne "NULL" && [$output getNet] ni $reached} {
                    lappend further [$output getNet]
                    lappend reached [$output getNet]
                }
            }
        }
        set frontier $further
    }
    return $reached
}

set chain_faults {}
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set want [expr {$chain == $hclk_chain ? "hclk" : "clk"}]
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL" || [$in_port getNet] eq "NULL"} {
        lappend chain_faults "chain $chain has no ports"
        continue
    }
    set net [$in_port getNet]
    set length 0
    set last ""
    while 1 {
        set next ""
        set reaches_out 0
        foreach hop [repeated $net] {
            if {$out_port in [$hop getBTerms]} {
                set reaches_out 1
            }
            foreach iterm [$hop getITerms] {
                if {[[$iterm getMTerm] getName] eq "SI" && [dict exists $scan_flops [$iterm getInst]]} {
                    lappend next [$iterm getInst]
                }
            }
        }
        if {[llength $next] > 1} {
            lappend chain_faults "chain $chain forks after $length flops"
            break
        }
        if {$next eq ""} break
        if {[dict get $scan_flops $next]} {
            lappend chain_faults "[plain_name $next] on two chains"
            break
        }
        dict set scan_flops $next 1
        incr length
        set root [clock_root [[$next findITerm CLK] getNet]]
        if {$root ne $want} {
            lappend chain_faults "chain $chain holds [plain_name $next] on $root"
        }
        set last $next
        set net [[$next findITerm QN] getNet]
    }
    if {!$length || !$reaches_out} {
        lappend chain_faults "chain $chain is open after $length flops"
    }
    if {$last ne "" && [string match $sync_first_stage [plain_name $last]]} {
        lappend chain_faults "chain $chain ends on [plain_name $last]"
    }
    lappend lengths $length
}
set unchained [llength [lsearch -all [dict values $scan_flops] 0]]
check "scan chains" [expr {![llength $chain_faults] && !$unchained}] \
    "[llength $chain_faults] faults ([lrange $chain_faults 0 3]), $unchained flops on no chain"
puts "scan chain lengths: $lengths"

if {[llength $failures]} {
    puts "flow check: [llength $failures] of $checks checks failed: $failures"
    exit 1
}
puts "flow check: all $checks checks passed"
