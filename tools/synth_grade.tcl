# Synthesis script of the 1.6 GHz grade for gatesyn, on the updated kit;
# grade.mk passes the paths in the environment

set platform $::env(FLOW_HOME)/platforms/asap7
set kit $::env(SYNTH_KIT)
set lib_dir $kit/lib
set reports $::env(SYNTH_REPORTS)

set_thread_count $::env(SYNTH_THREADS)

# slow corner libraries: flops and clock gates LVT only, logic in three flavours
set libraries [list $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib]
foreach vt {LVT RVT SLVT} {
    lappend libraries $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}

# macros last, as the first file gives the time unit
lappend libraries $platform/lib/NLDM/fakeram_256x64.lib $platform/lib/NLDM/fakeram7_128x64.lib
read_liberty $libraries

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef [list $platform/lef/fakeram_256x64.lef $platform/lef/fakeram7_128x64.lef]

# Flops without a scan twin (DFFHQx4 among them) and latches are barred, as
# are the platform's fractional sizes and the kit's banned cells. Scan flops
# come in at the floorplan.
source $kit/dont_use.tcl
set_dont_use [concat $::env(SYNTH_DONT_USE) $kit_banned_cells]

# Leaky flavours count larger, which holds SLVT under a quarter of the
# cells. The late derate on top of the constraints' stands for the wires
# that placement adds to the estimate.
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE) derate $::env(SYNTH_EXTRA_DERATE)]

# registers as written, so that the checks against the RTL pair them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -needed_arms

# Register enables become LVT clock gates. The reset term of an enable stays
# inside the gate's enable, so a gated register still clears in reset.
set_clock_gating -cells ICGx1_ASAP7_75t_L -min_bits 4

set sources {}
set list_dir [file dirname $::env(SYNTH_FILE_LIST)]
set list_file [open $::env(SYNTH_FILE_LIST)]
foreach line [split [read $list_file] \n] {
    set line [string trim [regsub {(//|#).*$} $line {}]]
    if {$line eq ""} continue
    if {[file exists $line]} {
        lappend sources $line
    } elseif {[file exists [file join $list_dir $line]]} {
        lappend sources [file join $list_dir $line]
    } else {
        error "file list names a missing source: $line"
    }
}
close $list_file
read_rtl -top $::env(SYNTH_TOP) $sources

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Clock gates stay as instantiated, also where an enable is constant.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# The metal revision's tie pairs stay as instantiated, with their nets,
# although the TIEHIs drive nothing on the base.
set revision_ties [get_cells -hierarchical -filter "ref_name =~ TIE*"]
if {[llength $revision_ties] != 8} {
    error "synthesis: [llength $revision_ties] tie cells instantiated, the metal revision has 8"
}
set_dont_touch $revision_ties

# Port budgets count from the registers' mean clock arrival once the tree is
# built, so the clocks are taken as arriving at the registers unchanged.
set_clock_latency 0 [all_clocks]

synthesize -stages $::env(SYNTH_STAGES)

report_results > $reports/synth_results.txt
report_cell_usage -flat > $reports/synth_cells.txt
report_checks -path_count 20 > $reports/synth_checks.txt
report_estimate > $reports/synth_estimate.txt
write_register_record -flat $reports/synth_registers.tsv
write_netlist -flat $::env(SYNTH_NETLIST)
