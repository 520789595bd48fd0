# Sign-off of release 1.1: the uncorrectable-table flags, a functional ECO
# on the kit-update layout, on the updated kit

include = ["signoff/tsu_eco2.limits.toml", "signoff/tsu_design.toml", "signoff/tsu_eco2_frozen.toml"]
design = "eco/design.json"
patience = 3

[vars]
final = "build/tsu_eco2/final"
kit = "build/kit"

# the patched RTL's own synthesis, whose changed cones the ECO took
[files]
synth = "build/tsu_eco2/synth/tsu.v"
def = "$final/tsu.def"
gds = "$final/tsu.gds"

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
