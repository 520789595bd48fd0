# Scan chains by location, after the first global placement

set block [ord::get_db_block]
set db [ord::get_db]

proc plain_name {object} {
    string map {\\ {}} [$object getName]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# port name at the root of a clock net, through buffers, inverters and gates
proc clock_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            error "clock net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL"} {
            set clock_pin [$inst findITerm A]
        }
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
            error "clock of [plain_name $inst] passes a cell it cannot be traced through"
        }
        set net [$clock_pin getNet]
    }
    error "clock trace too deep at [$net getName]"
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# scan flops by clock domain
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set root [clock_root [[$inst findITerm CLK] getNet]]
        if {$root ni {clk hclk}} {
            error "scan flop [plain_name $inst] is clocked from $root"
        }
        dict lappend flops $root $inst
    }
}

# A synchronizer's first stage is always followed by its second stage, so
# that its output feeds one flop only and no chain ends on it.
set second_stage {}
foreach domain [dict keys $flops] {
    foreach inst [dict get $flops $domain] {
        if {![string match $sync_first_stage [plain_name $inst]]} continue
        set output [[$inst findITerm QN] getNet]
        set next {}
        foreach load [$output getITerms] {
            set cell [$load getInst]
            if {$cell eq $inst} continue
            if {[string match SDFH* [[$cell getMaster] getName]]} {
                lappend next $cell
            } elseif {[$cell findITerm Y] ne "NULL"} {
                foreach second [[[$cell findITerm Y] getNet] getITerms] {
                    if {[[$second getMTerm] getName] eq "D"} {
                        lappend next [$second getInst]
                    }
                }
            }
        }
        set next [lsort -unique $next]
        if {[llength $next] != 1} {
            error "synchronizer stage [plain_name $inst] feeds [llength $next] flops"
        }
        dict set second_stage $inst [lindex $next 0]
    }
}
set followers [dict values $second_stage]

# units of one or two flops with the place of the first
proc units {insts} {
    global second_stage followers
    set result {}
    foreach inst $insts {
        if {$inst in $followers} continue
        set members [list $inst]
        if {[dict exists $second_stage $inst]} {
            lappend members [dict get $second_stage $inst]
        }
        lappend result [list {*}[centre $inst] $members]
    }
    return $result
}

# A chain runs north in the west half of its strip and back south in the
# east half, so both ends lie near its scan pins on the south edge.
proc serpentine {units} {
    set by_x [lsort -integer -index 0 $units]
    set half [expr {[llength $by_x] / 2}]
    set up [lsort -integer -index 1 [lrange $by_x 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 1 [lrange $by_x $half end]]
    set order {}
    foreach unit [concat $up $down] {
        lappend order {*}[lindex $unit 2]
    }
    return $order
}

set clk_chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    if {$chain != $hclk_chain} {
        lappend clk_chains $chain
    }
}
set chains [dict create $hclk_chain [serpentine [units [dict get $flops hclk]]]]

# clk flops fill chains 0 to 14 in strips of equal count from west to east,
# hclk flops chain 15
set clk_units [lsort -integer -index 0 [units [dict get $flops clk]]]
set total [llength [dict get $flops clk]]
set strip 0
set strip_units {}
set filled 0
foreach unit $clk_units {
    lappend strip_units $unit
    incr filled [llength [lindex $unit 2]]
    if {$filled >= ($strip + 1) * $total / double([llength $clk_chains]) && $strip < [llength $clk_chains] - 1} {
        dict set chains [lindex $clk_chains $strip] [serpentine $strip_units]
        set strip_units {}
        incr strip
    }
}
dict set chains [lindex $clk_chains $strip] [serpentine $strip_units]

# wire the chains
proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# ties left without a reader go
proc remove_unread_tie {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
    }
    if {[llength [$net getBTerms]]} {
        return
    }
    foreach iterm [$net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $net
}

# The RTL ties the scan outputs low. A port buffer behind the tie now
# repeats the last flop of the chain; a bare tie gives way to a new buffer.
proc drive_output {port source} {
    set block [ord::get_db_block]
    set net [port_net $port]
    set driver [net_driver $net]
    if {$driver ne "" && [[$driver getInst] findITerm A] ne "NULL"} {
        set input [[$driver getInst] findITerm A]
        set tie_net [$input getNet]
        $input disconnect
        $input connect $source
        if {$tie_net ne "NULL"} {
            remove_unread_tie $tie_net
        }
        return
    }
    if {$driver ne ""} {
        set tie [$driver getInst]
        $driver disconnect
        odb::dbInst_destroy $tie
    }
    set name scan_out_buffer_[string map {[ _ ] {}} $port]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
}

foreach chain [lsort -integer [dict keys $chains]] {
    set previous [port_net "scan_in\[$chain\]"]
    foreach inst [dict get $chains $chain] {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$inst findITerm QN] getNet]
    }
    drive_output "scan_out\[$chain\]" $previous
}

# report
set report [open $::env(FLOW_REPORTS)/scan_chains.txt w]
puts $report "chain\tclock\tflops\tfirst\tlast"
foreach chain [lsort -integer [dict keys $chains]] {
    set members [dict get $chains $chain]
    set clock [expr {$chain == $hclk_chain ? "hclk" : "clk"}]
    puts $report "$chain\t$clock\t[llength $members]\t[plain_name [lindex $members 0]]\t[plain_name [lindex $members end]]"
}
close $report
puts "scan stitch: [dict size $chains] chains, [llength [dict get $flops clk]] clk flops, [llength [dict get $flops hclk]] hclk flops"
