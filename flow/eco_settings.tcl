# Settings of the kit-update ECO, on top of the frozen design's

source $::env(FLOW_DIR)/settings.tcl

# updated kit, made by flow/kit_update.py
set kit_dir $::env(ECO_KIT)
source $kit_dir/dont_use.tcl

# The updated Liberty copies keep the platform's file names.
proc kit_liberty {name} {
    global kit_dir
    foreach file [list $kit_dir/lib/$name [file rootname $kit_dir/lib/$name]] {
        if {[file exists $file]} {
            return $file
        }
    }
    error "eco: no updated Liberty for $name in $kit_dir/lib"
}

# The FF corner is defined first. The FF view of the RVT simple cells has an
# unconditional XOR arc that the SS view lacks, and the corner defined second
# takes its arcs from the first one's cells. With SS first, that arc is
# dropped at FF, which reads hold through those cells up to 11 ps
# optimistic. With FF first, SS times the arc with the FF tables, which only
# makes its early delays pessimistic, and FF is timed as sign-off times it.
set corners {ff FF ss SS}
proc read_kit_corner_libraries {} {
    global platform_dir macro_masters corners
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $macro_masters {
        read_lef $platform_dir/lef/$macro.lef
    }
    define_corners {*}[dict keys $corners]
    dict for {corner tag} $corners {
        read_liberty -corner $corner [kit_liberty asap7sc7p5t_SEQ_LVT_${tag}_nldm_220123.lib]
        foreach vt {LVT RVT SLVT} {
            read_liberty -corner $corner [kit_liberty asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz]
            read_liberty -corner $corner [kit_liberty asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz]
            read_liberty -corner $corner [kit_liberty asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz]
            read_liberty -corner $corner [kit_liberty asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz]
        }
        foreach macro $macro_masters {
            read_liberty -corner $corner $platform_dir/lib/NLDM/$macro.lib
        }
    }
}

# Repair keeps a smaller setup margin than the frozen flow's 60 ps, since the
# update is already in the wires and the cells; hold keeps the same 5 ps.
set eco_setup_margin 15
set eco_hold_margin 5
