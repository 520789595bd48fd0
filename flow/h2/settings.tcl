# Settings of the two-table derivative tsu_h2, on top of the block's

# Two macro rows that follow the pipes set the width. Neighbouring pairs
# stand a halo apart, since abutting SRAMs break the M4 spacing. The
# smallest 1.6:1 die whose core holds four pairs, their gaps and both bands
# has 538 rows.
set frozen_die {239.328 149.580}
set macro_rows 2
set west_band 25.0
set east_band 25.0
set pair_gap 1.08

# The block sits under the top's instance u_tsu.
set hot_pattern {^u_tsu\.g_hot\[(\d)\]\.u_p(\d)_slice\.u_(low|high)\.u_macro$}
set cold_pattern {^u_tsu\.g_cold\[(\d)\]\.u_bank\.u_(low|high)\.u_macro$}
set instance_prefix u_tsu.

# The updated kit is the kit here, so repair keeps no margin for a kit
# change, only for the wires that routing and extraction add.
set setup_margin 20
set hold_margin 5
set eco_setup_margin 10
set place_density 0.70

# power grid: pairs added to the block's grid where this level's drop peaks
set h2_straps {}

# Spare clusters by the grade's rules: 14 LVT cells each, on a grid of
# spare_pitch um, and on half that pitch in y in the east band and in the
# north-west corner. Each pipe's S7 error and valid registers stand in a
# column at the east edge with a cluster of its own.
set spare_cells {
    INVx2 2 BUFx2 2 NAND2x1 2 TIEHIx1 1 TIELOx1 1 NOR2x1 2 AOI22x1 1 OAI22x1 1 AND2x2 1 OR2x2 1
}
set spare_high_inputs {NAND2x1 AOI22x1 AND2x2}
set spare_pitch 20.0
set spare_corner 40.0
set spare_reach 20.0
set spare_column_width 5.4
set spare_column_margin 3.0
set spare_error_pins {p0 {p0_rsp_*_error*} p1 {p1_rsp_*_error*}}
# Release 1.3's doubled density is one cluster per 200 um2 of standard-cell
# area in the east band and the north-west corner. The count carried over the
# tiles left the corner one cluster short in this outline (957 um2 held four
# clusters), so each of the two regions is filled up to that share.
set spare_dense_floor 200.0

# floorplan check: 8 hot and 8 cold SRAMs and the 2 staging SRAMs, and the
# utilization that the outline gives at the floorplan
set macro_count 18
set target_utilization 0.48
