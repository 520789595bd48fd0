# Settings of the 1.6 GHz grade, on top of the updated kit's

# The updated kit is the kit here, so repair keeps no margin for a kit
# change, only for the wires that routing and extraction add.
set setup_margin 20
set hold_margin 5
set grade_dont_use [concat $dont_use_cells $kit_banned_cells]

# Combinational cells may take SLVT. Flops, latches and clock gates stay LVT,
# since the kit bans their SLVT masters.
set place_density 0.70

# power grid: straps on top of the 1.45 GHz block's grid, by layer
set grade_straps {}

# The routed database's last repair aims a little past the constraints, for
# the difference between the flow's timing and the sign-off's.
set eco_setup_margin 10
