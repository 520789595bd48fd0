# Pin placement by edge and group

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set centre [expr {$die_height / 2}]

# ports of a bus, lowest bit first
proc bus_bits {name} {
    set bits {}
    set prefix "$name\["
    foreach bterm [[ord::get_db_block] getBTerms] {
        set port [$bterm getName]
        if {$port eq $name} {
            return [list $port]
        }
        if {[string first $prefix $port] == 0
            && [scan [string range $port [string length $prefix] end] {%d]} bit] == 1} {
            lappend bits [list $bit $port]
        }
    }
    if {![llength $bits]} {
        error "no port $name"
    }
    lmap pair [lsort -integer -index 0 $bits] { lindex $pair 1 }
}

# Spread the pins evenly from one end of a stretch to the other, alternating
# over the layers; each snaps to the nearest free track on the die edge.
proc place_edge {edge names layers from to} {
    global die_width die_height
    set step [expr {($to - $from) / double([llength $names])}]
    set index 0
    foreach name $names {
        set along [expr {$from + ($index + 0.5) * $step}]
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        switch $edge {
            west { set location [list 0 $along] }
            east { set location [list $die_width $along] }
            north { set location [list $along $die_height] }
            south { set location [list $along 0] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

# result order of one pipe: each hot table's valid, error and data, then cold
proc result_pins {pipe} {
    set valid [bus_bits p${pipe}_rsp_hot_valid]
    set error [bus_bits p${pipe}_rsp_hot_error]
    set data [bus_bits p${pipe}_rsp_hot_data]
    set width [expr {[llength $data] / [llength $valid]}]
    set pins {}
    for {set table 0} {$table < [llength $valid]} {incr table} {
        lappend pins [lindex $valid $table] [lindex $error $table]
        lappend pins {*}[lrange $data [expr {$table * $width}] [expr {($table + 1) * $width - 1}]]
    }
    concat $pins [bus_bits p${pipe}_rsp_cold_valid] [bus_bits p${pipe}_rsp_cold_error] [bus_bits p${pipe}_rsp_cold_data]
}

proc request_pins {pipe} {
    set valid [bus_bits p${pipe}_req_hot_valid]
    set index [bus_bits p${pipe}_req_hot_index]
    set width [expr {[llength $index] / [llength $valid]}]
    set pins {}
    for {set table 0} {$table < [llength $valid]} {incr table} {
        lappend pins [lindex $valid $table]
        lappend pins {*}[lrange $index [expr {$table * $width}] [expr {($table + 1) * $width - 1}]]
    }
    concat $pins [bus_bits p${pipe}_req_cold_valid] [bus_bits p${pipe}_req_cold_index]
}

# east edge: results, pipe 0 in the north half, each half from north to south
set east_top [expr {$core_top - 1}]
set east_bottom [expr {$core_bottom + 1}]
place_edge east [lreverse [result_pins 0]] $east_layers $centre $east_top
place_edge east [lreverse [result_pins 1]] $east_layers $east_bottom $centre

# west edge, centre: the commit handshake and the clock enter between the
# staging SRAMs, pipe 0's ready on the north side
set centre_order {commit_ready_p1 lookup_ready cold_phase commit_done rst_n clk commit_slots commit_valid commit_ready_p0}
set centre_names {}
foreach name $centre_order {
    lappend centre_names {*}[bus_bits $name]
}
set opening [expr {$staging_gap / 2 - $macro_halo}]
place_edge west $centre_names $west_layers [expr {$centre - $opening}] [expr {$centre + $opening}]

# west edge: requests beside the staging SRAMs, pipe 0 north, pipe 1 south
set staging_reach [expr {$staging_gap / 2 + $staging_height + $macro_halo}]
place_edge west [lreverse [request_pins 0]] $west_layers [expr {$centre + $staging_reach}] [expr {$core_top - 1}]
place_edge west [lreverse [request_pins 1]] $west_layers [expr {$core_bottom + 1}] [expr {$centre - $staging_reach}]

# north edge: AHB-Lite, its clock and reset above the west band
set north_names [list {*}[bus_bits hclk] {*}[bus_bits hresetn]]
foreach bterm [$block getBTerms] {
    if {[string match ahb_* [$bterm getName]]} {
        lappend north_names [$bterm getName]
    }
}
set north_names [concat [lrange $north_names 0 1] [lsort -dictionary [lrange $north_names 2 end]]]
place_edge north $north_names $north_layers [expr {$core_left + 1}] [expr {$core_left + $west_band}]

# south edge: one stretch for each chain, the hclk chain at the west end
set scan_order [list $hclk_chain]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    if {$chain != $hclk_chain} {
        lappend scan_order $chain
    }
}
set south_names {}
foreach chain $scan_order {
    lappend south_names "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set south_names [linsert $south_names [expr {[llength $south_names] / 2}] scan_en]
place_edge south $south_names $south_layers [expr {$core_left + 1}] [expr {$die_width - $core_left - 1}]

# every port has a place
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![llength [$bterm getBPins]]} {
        error "port [$bterm getName] has no pin"
    }
}
