# Sign-off of the flat table sharing unit

include = ["signoff/tsu.limits.toml", "signoff/tsu_design.toml"]
design = "design.json"
patience = 3

[vars]
synth = "build/tsu/synth/tsu.v"
final = "build/tsu/final"

[files]
synth = "$synth"
def = "$final/tsu.def"
gds = "$final/tsu.gds"

