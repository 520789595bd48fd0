# Scan flops in place of the plain ones, before placement

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set plain {}
foreach inst [$block getInsts] {
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> drive flavour]} {
        lappend plain [list $inst SDFHx${drive}_ASAP7_75t_$flavour]
    }
}

# Each DFFHQN becomes the SDFH of its drive and flavour under its own name.
# SI takes the flop's own output until the chains are stitched.
foreach pair $plain {
    lassign $pair inst scan_name
    set scan_master [$db findMaster $scan_name]
    if {$scan_master eq "NULL"} {
        error "no scan flop $scan_name"
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    [$scan_flop findITerm SI] connect [dict get $connections QN]
}
puts "scan swap: [llength $plain] flops"
