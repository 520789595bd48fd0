# Sign-off of the kit-update ECO, on the updated kit

include = ["signoff/tsu_eco.limits.toml", "signoff/tsu_design.toml"]
design = "design.json"
patience = 3

[vars]
frozen = "build/tsu/final"
final = "build/tsu_eco/final"
kit = "build/kit"

# The ECO changes no logic, so the frozen synthesis netlist stays the
# reference of the equivalence check.
[files]
synth = "build/tsu/synth/tsu.v"
def = "$final/tsu.def"
gds = "$final/tsu.gds"

# updated Liberty, with the banned cells marked dont_use, and the updated
# extraction rules at every corner
[[corner]]
name = "SS"
lib = ["$kit/lib/asap7sc7p5t_*_SS_*.lib*"]
rcx = "$kit/rcx_patterns.rules"

[[corner]]
name = "TT"
lib = ["$kit/lib/asap7sc7p5t_*_TT_*.lib*"]
rcx = "$kit/rcx_patterns.rules"

[[corner]]
name = "FF"
lib = ["$kit/lib/asap7sc7p5t_*_FF_*.lib*"]
rcx = "$kit/rcx_patterns.rules"

[frozen]
start = "$frozen/tsu.def"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
reason = "the ECO swaps and sizes cells and adds hold buffers, so the netlist and the wires change; ports, logic, clock tree, the frozen cells' places, pins and outline do not"
