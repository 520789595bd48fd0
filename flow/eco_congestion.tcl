# Overflow of the ECO's final placement, from a global route of every net
# afresh in a session that saves nothing. The ECO's incremental routes print
# no congestion table of their own.

source $::env(FLOW_DIR)/eco_settings.tcl
read_db $::env(FLOW_IN).odb
set_routing_layers -signal $signal_layers -clock $clock_layers

foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -verbose
