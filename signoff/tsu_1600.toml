# Sign-off of release 1.2: the 1.6 GHz speed grade, a new layout of release
# 1.1's RTL on the updated kit, in the footprint of the 1.45 GHz block

include = ["signoff/tsu_1600.limits.toml", "signoff/tsu_1600_design.toml"]
design = "grade/design.json"
patience = 3

[vars]
final = "build/tsu_1600/final"
kit = "build/kit"

[files]
synth = "build/tsu_1600/synth/tsu.v"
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
