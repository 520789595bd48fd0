# Layout settings of the table sharing unit, by stage

# kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set site_name asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L
set macro_masters {fakeram_256x64 fakeram7_128x64}

# libraries at the slow corner
proc read_libraries {} {
    global platform_dir macro_masters
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $macro_masters {
        read_lef $platform_dir/lef/$macro.lef
    }
    set lib_dir $platform_dir/lib/NLDM
    read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
    foreach vt {LVT RVT SLVT} {
        read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    }
    foreach macro $macro_masters {
        read_liberty $lib_dir/$macro.lib
    }
}

# From the clock tree on, setup is judged at SS and hold at FF in one session.
# The SRAMs have a typical view only, which stands in at both corners.
set corners {ss SS ff FF}
proc read_corner_libraries {} {
    global platform_dir macro_masters corners
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $macro_masters {
        read_lef $platform_dir/lef/$macro.lef
    }
    define_corners {*}[dict keys $corners]
    set lib_dir $platform_dir/lib/NLDM
    dict for {corner tag} $corners {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_LVT_${tag}_nldm_220123.lib
        foreach vt {LVT RVT SLVT} {
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
        }
        foreach macro $macro_masters {
            read_liberty -corner $corner $lib_dir/$macro.lib
        }
    }
}

# cells that layout never adds
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL* SDFL* *ASAP7_75t_SRAM}

# signal and clock layers
set signal_layers M2-M7
set clock_layers M4-M7

# floorplan
# The outline was frozen with the RTL at the die that 62% utilization gave
# in run r03 ({width height} in um). Without it the die follows the
# synthesized area. The utilization counts cells, scan flops, taps and
# macros over the core.
set frozen_die {250.128 156.330}
set target_utilization 0.62
set die_aspect 1.6
set core_margin 2.16
set row_height 0.27
set site_width 0.054

# macros
set table_channel 12.0
set west_band 25.0
set east_band 30.0
set staging_gap 6.48
set macro_halo 1.08
# Hot copies and cold banks are found by name (groups: table, pipe, half and
# bank, half); the two 128x64 SRAMs are the staging memory.
set hot_pattern {^g_hot\[(\d)\]\.u_p(\d)_slice\.u_(low|high)\.u_macro$}
set cold_pattern {^g_cold\[(\d)\]\.u_bank\.u_(low|high)\.u_macro$}
set staging_master fakeram7_128x64

# pins
set west_layers {M4 M6}
set east_layers {M4 M6}
set north_layers {M5 M7}
set south_layers {M5 M7}

# taps
set tap_distance 25

# power grid: widths from the layers' width tables, pitches in um
set supply_pin_layer M9
set rail_width 0.018
set strap_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set strap_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set strap_m7 {width 0.544 spacing 0.544 pitch 10.8 offset 2.0}
set mesh_m8 {width 1.6 spacing 1.6 pitch 21.6 offset 4.0}
set mesh_m9 {width 1.6 spacing 1.6 pitch 21.6 offset 4.0}

# scan
set scan_chains 16
set hclk_chain 15
set sync_first_stage {*first_stage*}

# placement
set place_density 0.70
set port_buffer BUFx3_ASAP7_75t_L

# clock tree: LVT buffers, estimated on M5 as the trunks are routed there
set clock_wire_layer M5
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_max_skew 25

# Repair aims 60 ps past the constraints, the margin that the decoder stages
# need for the kit update's slower XOR cells and heavier wires. Hold keeps
# 5 ps in hand, and is repaired once more on the extracted wires.
set setup_margin 60
set hold_margin 5

# finish: the kit's plain fillers in two widths, of each Vt, since a gap
# takes the implant of the cells beside it
set fill_cells {}
foreach vt {L R SL} {
    lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
