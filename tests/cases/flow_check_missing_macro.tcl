# Spoils a placed DEF for the flow check: one hot SRAM half is removed, as if
# synthesis had built it from flops. The check must fail on the macro count.

set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x64.lef
read_lef $platform_dir/lef/fakeram7_128x64.lef
read_def $::env(GOOD_DEF)

set removed 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match {*g_hot?1?.u_p1_slice.u_high.u_macro} [string map {\\ {}} [$inst getName]]]} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
if {$removed != 1} {
    error "flow check spoiler: $removed macros removed, expected 1"
}
write_def $::env(BAD_DEF)
