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
