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

# The AHB slave's fix: the request that the clk side sees drops with
# hresetn and with the synchronized hclk reset, so that a request raised
# before the reset acts never crosses
[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_control.u_cdc_target.u_request_sync.first_stage"]
modes = ["func"]
reason = "the raw hclk-domain reset gates the register crossing's request into its two-flop synchronizer, and is held low for at least two hclk cycles"

[[crossing]]
scheme = "reset"
from = ["u_control.u_reset_control.u_hresetn_sync.sync_out"]
to = ["u_control.u_cdc_target.u_request_sync.first_stage"]
modes = ["func"]
reason = "the synchronized hclk-domain reset keeps the request gated from the second hclk edge after hresetn falls until the request register is clear, and enters the same two-flop synchronizer"
