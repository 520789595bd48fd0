# Metal-only change on the grade's routed database: the error bit of a
# lookup to a table that is not live, and metal revision 1, with spare
# cells only

source $::env(FLOW_DIR)/eco_settings.tcl
source flow/grade/settings.tcl
source $::env(FLOW_DIR)/figures.tcl
source $::env(FLOW_DIR)/eco_procs.tcl
source flow/grade/figures.tcl
read_kit_corner_libraries
read_db $::env(FLOW_IN).odb
source $kit_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
set steps $::env(FLOW_STEPS)
set reports $::env(FLOW_REPORTS)

set block [ord::get_db_block]
set start [instance_places]
set before [net_pins]

proc find_instance {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "meco: no instance $name"
    }
    return $inst
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "meco: [$inst getName]/$pin is on no net"
    }
    return $net
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A spare's inputs come off its cluster's tie nets, which stay kept.
proc take_spare {inst} {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL"} continue
        $net setDoNotTouch 0
        $iterm disconnect
        $net setDoNotTouch 1
    }
}

proc connect {inst pin net} {
    [$inst findITerm $pin] connect $net
}

# free AND2 and OR2 pairs and buffers of the clusters
set pairs {}
set buffers {}
foreach inst [$block getInsts] {
    if {[regexp {^(spare_c\d+)_(AND2x2|OR2x2)_1$} [$inst getName] -> cluster base]} {
        dict set pairs $cluster $base $inst
    } elseif {[string match spare_c*_BUFx2_* [$inst getName]]} {
        lappend buffers $inst
    }
}

# the free spare buffer nearest to a cell
proc nearest_buffer {inst} {
    global buffers
    lassign [centre $inst] x y
    set best {}
    foreach buffer $buffers {
        lassign [centre $buffer] bx by
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {$best eq {} || $distance < [lindex $best 1]} {
            set best [list $buffer $distance]
        }
    }
    if {$best eq {}} {
        error "meco: no spare buffer left"
    }
    set buffers [lsearch -all -inline -not -exact $buffers [lindex $best 0]]
    return $best
}

# Each S7 error register takes the nearest cluster that still has its AND2
# and OR2, nearest pairs first. D_new = D_old OR (D of the S7 valid register
# AND NOT live): both D nets already carry the reset, and NOT live is the
# live snapshot register's QN. Only the OR2 is on the late path. QN also
# starts the late accept paths, so a spare buffer beside the snapshot
# register drives the long way east and QN sees only its input.
set candidates {}
foreach pipe {0 1} {
    for {set result 0} {$result < 5} {incr result} {
        set flop [find_instance "u_p${pipe}_result.s7_error\[$result\]\$_DFF_P_"]
        lassign [centre $flop] fx fy
        dict for {cluster cells} $pairs {
            lassign [centre [dict get $cells OR2x2]] cx cy
            lappend candidates [list [expr {abs($cx - $fx) + abs($cy - $fy)}] $pipe $result $cluster]
        }
    }
}
set changes [open $reports/meco_changes.txt w]
set changed_cells [open $reports/meco_changed_cells.txt w]
puts $changed_cells "# cells whose pins the metal change rewired, written by flow/meco.tcl"

set used_clusters {}
set done {}
foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate distance pipe result cluster
    if {[dict exists $done $pipe.$result] || $cluster in $used_clusters} continue
    lappend used_clusters $cluster
    dict set done $pipe.$result $cluster

    set error_flop [find_instance "u_p${pipe}_result.s7_error\[$result\]\$_DFF_P_"]
    set valid_flop [find_instance "u_p${pipe}_result.s7_valid\[$result\]\$_DFF_P_"]
    set live_flop [find_instance "u_p${pipe}_result.snapshot\[[expr {25 + $result}]\]\$_DFFE_PP_"]
    set old_d [pin_net $error_flop D]
    set valid_d [pin_net $valid_flop D]
    set not_live [pin_net $live_flop QN]
    set and_gate [dict get $pairs $cluster AND2x2]
    set or_gate [dict get $pairs $cluster OR2x2]

    lassign [nearest_buffer $live_flop] buffer buffer_distance

    take_spare $buffer
    take_spare $and_gate
    take_spare $or_gate
    set far_not_live [odb::dbNet_create $block "meco_p${pipe}_result${result}_not_live"]
    set idle [odb::dbNet_create $block "meco_p${pipe}_result${result}_idle"]
    set new_d [odb::dbNet_create $block "meco_p${pipe}_error${result}_d"]
    connect $buffer A $not_live
    connect $buffer Y $far_not_live
    connect $and_gate A $valid_d
    connect $and_gate B $far_not_live
    connect $and_gate Y $idle
    connect $or_gate A $old_d
    connect $or_gate B $idle
    connect $or_gate Y $new_d
    [$error_flop findITerm D] disconnect
    connect $error_flop D $new_d
    foreach inst [list $buffer $and_gate $or_gate] {
        $inst setDoNotTouch 1
        puts $changed_cells "[$inst getName] changed"
    }
    set dbu [$block getDbUnitsPerMicron]
    puts $changes [format "p%d result %d: %s and %s, %.1f um from the register, %s %.1f um from the snapshot" \
        $pipe $result [$and_gate getName] [$or_gate getName] [expr {$distance / double($dbu)}] \
        [$buffer getName] [expr {$buffer_distance / double($dbu)}]]
}
if {[dict size $done] != 10} {
    error "meco: [dict size $done] of the ten error registers found a cluster"
}

# metal revision 1: bit 0's readers move from its TIELO to the TIEHI beside it
set low [find_instance "u_control.u_ahb_slave.g_revision\[0\].u_bit.u_low"]
set high [find_instance "u_control.u_ahb_slave.g_revision\[0\].u_bit.u_high"]
set low_net [pin_net $low L]
set high_net [pin_net $high H]
set readers 0
$low_net setDoNotTouch 0
$high_net setDoNotTouch 0
foreach iterm [$low_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    $iterm disconnect
    connect $inst $pin $high_net
    incr readers
}
$low_net setDoNotTouch 1
$high_net setDoNotTouch 1
if {$readers == 0} {
    error "meco: revision bit 0 has no reader on [$low_net getName]"
}
puts $changes "revision bit 0: $readers readers moved from [$low getName] to [$high getName]"
puts $changed_cells "[$high getName] changed"
puts $changed_cells "[$low getName] changed"
close $changes
close $changed_cells

# The changed nets lose their wires and are routed again. No cell moves,
# so there is no placement step.
global_route -start_incremental
reroute_changed $before meco

# the same cells in the same places
set moved 0
dict for {name place} [instance_places] {
    if {![dict exists $start $name] || [dict get $start $name] ne $place} {
        incr moved
    }
}
if {$moved || [dict size $start] != [dict size [instance_places]]} {
    error "meco: $moved cells changed or moved"
}

extract_updated $steps/meco.spef
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
timing_figures meco
group_figures meco
port_figures meco
set slack_file [open $reports/meco_error_slack.txt w]
foreach pipe {0 1} {
    for {set result 0} {$result < 5} {incr result} {
        set pin [get_pins "u_p${pipe}_result.s7_error\\\[$result\\\]\$_DFF_P_/D"]
        set line [format "meco: p%d error %d D, setup slack at SS %7.1f ps" $pipe $result \
            [get_property [find_timing_paths -to $pin -path_delay max -corner ss] slack]]
        puts $slack_file $line
        puts $line
    }
}
close $slack_file

write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
write_verilog -remove_cells $fill_cells $::env(FLOW_OUT).v
