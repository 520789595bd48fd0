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

# Clock gates pass the clock in shift: synthesis ties their test enable low,
# and it goes to scan_en instead. A tie cell left with no load is removed.
set gates 0
set ties {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test_pin [$inst findITerm SE]
    set old_net [$test_pin getNet]
    if {$old_net ne "NULL" && $old_net ne $scan_enable} {
        $test_pin disconnect
        if {[lsearch -exact $ties $old_net] < 0} {
            lappend ties $old_net
        }
    }
    $test_pin connect $scan_enable
    incr gates
}
foreach net $ties {
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
        foreach driver $drivers {
            if {[string match TIE* [[$driver getMaster] getName]]} {
                odb::dbInst_destroy $driver
            }
        }
        odb::dbNet_destroy $net
    }
}
puts "scan swap: $gates clock gates on scan_en"
