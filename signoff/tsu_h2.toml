# Sign-off of release 1.4: tsu_h2, the block with two hot tables a pipe, in
# an outline of its own on the updated kit

include = ["signoff/tsu_h2.limits.toml", "signoff/tsu_h2_design.toml"]
design = "h2/design.json"
patience = 3

[vars]
final = "build/tsu_h2/final"
kit = "build/kit"

[files]
synth = "build/tsu_h2/synth/tsu_h2.v"
def = "$final/tsu_h2.def"
gds = "$final/tsu_h2.gds"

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
