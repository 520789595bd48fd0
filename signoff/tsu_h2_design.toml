# Modes, scan ports, macros, scan and crossings of the two-table derivative,
# whose RTL and netlist hold the block under the instance u_tsu

[[mode]]
name = "func"
sdc = ["constraints/tsu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tsu_shift.sdc"]

# scan ports, which the specification leaves to the project
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.345]
output_ns = [0.0, 0.345]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow; the RTL ties scan_out low"

# AHB-Lite inputs that the slave ignores by its specification
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "bursts and protection are ignored, and SEQ is served like NONSEQ, so only htrans[1] is read"

# clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_tsu.u_control.u_reset_control.u_rst_n_sync.first_stage"]
modes = ["func"]
reason = "the clk-domain reset port is asynchronous and enters through its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_tsu.u_control.u_reset_control.u_hresetn_sync.first_stage"]
modes = ["func"]
reason = "the hclk-domain reset port is asynchronous and enters through its two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_tsu.u_control.u_ahb_slave.request", "u_tsu.u_control.u_cdc_target.acknowledge", "u_tsu.u_control.u_regs.commit_report", "u_tsu.u_control.u_reset_control.clk_reset"]
reason = "four-phase request and acknowledge, the commit report and the clk-domain reset are levels held until the other side has answered"

[[crossing]]
scheme = "qualified"
from = ["u_tsu.u_control.u_ahb_slave.request_write", "u_tsu.u_control.u_ahb_slave.request_data", "u_tsu.u_control.u_ahb_slave.request_address"]
reason = "held while the request is high; the clk side loads them once when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_tsu.u_control.u_regs.response_error", "u_tsu.u_control.u_regs.response_data"]
reason = "loaded by the clk side before it raises the acknowledge; the hclk side takes them when the synchronized acknowledge rises"

# The AHB slave's fix: the request that the clk side sees drops with
# hresetn and with the synchronized hclk reset, so that a request raised
# before the reset acts never crosses
[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_tsu.u_control.u_cdc_target.u_request_sync.first_stage"]
modes = ["func"]
reason = "the raw hclk-domain reset gates the register crossing's request into its two-flop synchronizer, and is held low for at least two hclk cycles"

[[crossing]]
scheme = "reset"
from = ["u_tsu.u_control.u_reset_control.u_hresetn_sync.sync_out"]
to = ["u_tsu.u_control.u_cdc_target.u_request_sync.first_stage"]
modes = ["func"]
reason = "the synchronized hclk-domain reset keeps the request gated from the second hclk edge after hresetn falls until the request register is clear, and enters the same two-flop synchronizer"
