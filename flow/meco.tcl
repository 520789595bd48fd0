# Metal-only change on the grade's routed database: the error bit of a
# lookup to a table that is not live, the AHB slave's fix and metal
# revision 1, with spare cells only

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

# AHB slave fix
# The cells of one cluster, nearest to a point first, that are still free.
proc nearest_cluster {point needed skip} {
    global block used_clusters
    lassign $point x y
    set best {}
    foreach inst [$block getInsts] {
        if {![regexp {^(spare_c\d+)_INVx2_1$} [$inst getName] -> cluster]} continue
        if {$cluster in $skip} continue
        if {[lsearch -exact $needed OR2x2_1] >= 0 && $cluster in $used_clusters} continue
        lassign [centre $inst] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq {} || $distance < [lindex $best 1]} {
            set best [list $cluster $distance]
        }
    }
    if {$best eq {}} {
        error "meco: no cluster has $needed free"
    }
    return $best
}

proc midpoint {a b} {
    lassign [centre $a] ax ay
    lassign [centre $b] bx by
    list [expr {($ax + $bx) / 2}] [expr {($ay + $by) / 2}]
}

# An input port that feeds one buffer is read behind it, so that the port
# keeps its single load.
proc port_net {name} {
    global block
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "meco: no port $name"
    }
    set net [$bterm getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [$iterm getInst]
        }
    }
    if {[llength $loads] == 1 && [string match BUF* [[[lindex $loads 0] getMaster] getName]]} {
        return [pin_net [lindex $loads 0] Y]
    }
    return $net
}

proc rewire_data {flop net} {
    [$flop findITerm D] disconnect
    connect $flop D $net
}

set slave u_control.u_ahb_slave
set dbu [$block getDbUnitsPerMicron]

# STATUS read data: a STATUS write whose data phase ends at the read's
# address phase clears bits 1 and 2 in the read too. The sticky registers'
# D nets already hold the clears, with a set winning:
#   bit 1: D = old D AND (NOT seen OR D of clk_reset_seen)
#   bit 2: D = old D AND (NOT cut OR D of commit_cut OR haddr[2])
# where haddr[2] keeps a CONFIG read, whose bit 2 is high, as it was.
set read1 [find_instance "$slave.ahb_hrdata\[1\]\$_DFF_P_"]
set read2 [find_instance "$slave.ahb_hrdata\[2\]\$_DFF_P_"]
set seen [find_instance "$slave.clk_reset_seen\$_DFFE_PP_"]
set cut [find_instance "$slave.commit_cut\$_DFF_P_"]
lassign [nearest_cluster [midpoint $read1 $read2] {INVx2_1 INVx2_2 NOR2x1_1 NOR2x1_2 OR2x2_1 AOI22x1_1} {}] \
    read_cluster read_distance
lappend used_clusters $read_cluster

set old_read1 [pin_net $read1 D]
set old_read2 [pin_net $read2 D]
set not_seen [pin_net $seen QN]
set seen_next [pin_net $seen D]
set not_cut [pin_net $cut QN]
set cut_next [pin_net $cut D]
set address2 [port_net "ahb_haddr\[2\]"]
foreach cell {INVx2_1 INVx2_2 NOR2x1_1 NOR2x1_2 OR2x2_1 AOI22x1_1} {
    set spare($cell) [find_instance ${read_cluster}_$cell]
    take_spare $spare($cell)
}

set not_old_read1 [odb::dbNet_create $block meco_status1_not_old]
set cleared1 [odb::dbNet_create $block meco_status1_cleared]
set new_read1 [odb::dbNet_create $block meco_status1_d]
connect $spare(INVx2_1) A $old_read1
connect $spare(INVx2_1) Y $not_old_read1
connect $spare(NOR2x1_1) A $not_seen
connect $spare(NOR2x1_1) B $seen_next
connect $spare(NOR2x1_1) Y $cleared1
connect $spare(NOR2x1_2) A $not_old_read1
connect $spare(NOR2x1_2) B $cleared1
connect $spare(NOR2x1_2) Y $new_read1
rewire_data $read1 $new_read1

set kept2 [odb::dbNet_create $block meco_status2_kept]
set not_new_read2 [odb::dbNet_create $block meco_status2_not_d]
set new_read2 [odb::dbNet_create $block meco_status2_d]
connect $spare(OR2x2_1) A $not_cut
connect $spare(OR2x2_1) B $cut_next
connect $spare(OR2x2_1) Y $kept2
connect $spare(AOI22x1_1) A1 $old_read2
connect $spare(AOI22x1_1) A2 $kept2
connect $spare(AOI22x1_1) B1 $old_read2
connect $spare(AOI22x1_1) B2 $address2
connect $spare(AOI22x1_1) Y $not_new_read2
connect $spare(INVx2_2) A $not_new_read2
connect $spare(INVx2_2) Y $new_read2
rewire_data $read2 $new_read2
puts $changes [format "STATUS read bits 1 and 2: %s, %.1f um from the read data registers" \
    $read_cluster [expr {$read_distance / double($dbu)}]]

# Crossing request: the clk side's first stage takes request AND hresetn
# AND NOT hclk_reset, as NOR2(NAND2(request, hresetn), hclk_reset), so that
# a request raised before the synchronized reset acts never crosses.
# hclk_reset is the QN of the hresetn synchronizer's last stage.
set first_stage [find_instance "u_control.u_cdc_target.u_request_sync.first_stage\$_DFF_P_"]
set reset_sync [find_instance "u_control.u_reset_control.u_hresetn_sync.sync_out\$_DFF_P_"]
lassign [nearest_cluster [centre $first_stage] {NAND2x1_1 NOR2x1_1} [list $read_cluster]] \
    request_cluster request_distance
set request [pin_net $first_stage D]
set reset_port [port_net hresetn]
set hclk_reset [pin_net $reset_sync QN]
set nand [find_instance ${request_cluster}_NAND2x1_1]
set nor [find_instance ${request_cluster}_NOR2x1_1]
take_spare $nand
take_spare $nor
set blocked [odb::dbNet_create $block meco_request_blocked]
set crossing [odb::dbNet_create $block meco_request_crossing]
connect $nand A $request
connect $nand B $reset_port
connect $nand Y $blocked
connect $nor A $blocked
connect $nor B $hclk_reset
connect $nor Y $crossing
rewire_data $first_stage $crossing
puts $changes [format "crossing request: %s and %s, %.1f um from the first synchronizer stage" \
    [$nand getName] [$nor getName] [expr {$request_distance / double($dbu)}]]

set fix_cells [list $nand $nor]
foreach cell [array names spare] {
    lappend fix_cells $spare($cell)
}
foreach inst $fix_cells {
    $inst setDoNotTouch 1
    puts $changed_cells "[$inst getName] changed"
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
