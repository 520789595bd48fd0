# Sign-off of release 1.3's metal-only change on the 1.6 GHz grade

include = ["signoff/tsu_1600_meco.limits.toml", "signoff/tsu_1600_design.toml"]
design = "meco/design.json"
patience = 3

[vars]
final = "build/tsu_1600_meco/final"
kit = "build/kit"

# the patched RTL's own synthesis, which the changed netlist is proved against
[files]
synth = "build/tsu_1600_meco/synth/tsu.v"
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
