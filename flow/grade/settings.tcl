# Settings of the 1.6 GHz grade, on top of the updated kit's

# The updated kit is the kit here, so repair keeps no margin for a kit
# change, only for the wires that routing and extraction add.
set setup_margin 20
set hold_margin 5
set grade_dont_use [concat $dont_use_cells $kit_banned_cells]

# Combinational cells may take SLVT. Flops, latches and clock gates stay LVT,
# since the kit bans their SLVT masters.
set place_density 0.70

# Power grid: pairs added to the 1.45 GHz block's grid, with offsets from
# the core's lower left corner in um. The drop peaks at the two staging
# SRAMs in the west band and along the north edge, where current reaches the
# M9 pins along M7 and M8 alone. One M7 pair runs under the first M9 pins
# over the staging SRAMs, M8 pairs cross both staging SRAMs, and one more
# M8 pair runs along the north edge, above the last of the 21.6 um mesh.
set grade_straps [list \
    M7 [dict merge $strap_m7 {offset 7.4 count 1}] \
    M8 [dict merge $mesh_m8 {offset 58.0 count 2}] \
    M8 [dict merge $mesh_m8 {offset 146.0 count 1}]]

# The routed database's last repair aims a little past the constraints, for
# the difference between the flow's timing and the sign-off's.
set eco_setup_margin 10

# Spare clusters of the second revision: 14 LVT cells each, in one row, on
# a grid of spare_pitch um over the standard-cell area, and on half that
# pitch in y in the east band and in the north-west corner of spare_corner
# um, where the result registers and the AHB slave sit. Each pipe's S7 error
# and valid registers stand in a column of spare_column_width um at the east
# edge, with a cluster of its own.
set spare_cells {
    INVx2 2 BUFx2 2 NAND2x1 2 TIEHIx1 1 TIELOx1 1 NOR2x1 2 AOI22x1 1 OAI22x1 1 AND2x2 1 OR2x2 1
}
set spare_high_inputs {NAND2x1 AOI22x1 AND2x2}
set spare_pitch 20.0
set spare_corner 40.0
set spare_reach 20.0
set spare_column_width 5.4
set spare_column_margin 3.0

# The ten S7 error registers are repaired to 50 ps more setup slack than
# the rest, by a setup uncertainty of the constraints' 20 ps and 50 ps more
# at their clock pins, which only the layout stages read.
set spare_error_uncertainty 70
set spare_error_pins {p0 {p0_rsp_*_error*} p1 {p1_rsp_*_error*}}
