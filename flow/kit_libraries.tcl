# dont_use of every cell in the Liberty files of one kit folder, as read back

set lib_dir $::env(KIT_LIB_DIR)
set corners {ss SS tt TT ff FF}
define_corners {*}[dict keys $corners]
set files {}
dict for {corner tag} $corners {
    foreach vt {LVT RVT SLVT} {
        foreach name [list asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib \
                asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
                asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz \
                asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz] {
            read_liberty -corner $corner $lib_dir/$name
            lappend files $name
        }
    }
}

set report [open $::env(KIT_REPORT) w]
puts $report "files [llength $files]"
foreach library [get_libs *] {
    foreach cell [get_lib_cells [get_name $library]/*] {
        puts $report "cell [get_name $library] [get_name $cell] [get_property $cell dont_use]"
    }
}
close $report
