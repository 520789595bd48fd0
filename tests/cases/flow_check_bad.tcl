# Spoils a placed DEF for the flow check: one cold bank turned to R90 and the
# clock pin moved to the north edge. The check must fail on both.

set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x64.lef
read_lef $platform_dir/lef/fakeram7_128x64.lef
read_def $::env(GOOD_DEF)

set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match {g_cold?1?.u_bank.u_low.u_macro} [string map {\\ {}} [$inst getName]]]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R90
    }
}
set die [$block getDieArea]
foreach pin [[$block findBTerm clk] getBPins] {
    set box [lindex [$pin getBoxes] 0]
    set layer [$box getTechLayer]
    odb::dbBox_destroy $box
    set x [expr {([$die xMin] + [$die xMax]) / 2}]
    odb::dbBox_create $pin $layer [expr {$x - 12}] [expr {[$die yMax] - 84}] [expr {$x + 12}] [$die yMax]
}
write_def $::env(BAD_DEF)
