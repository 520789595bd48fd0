# Table sharing unit, constraints of the implementation flow (ps, fF)

# clk
create_clock -name clk -period 690 [get_ports clk]

# hclk
create_clock -name hclk -period 2000 [get_ports hclk]

# both clocks
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have a typical view only, so they carry twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# drivers and loads at every port
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# port delays count from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set hclk_outside [at_mean_arrival hclk]

# west edge, requests of both pipes
set requests [get_ports {p0_req_* p1_req_*}]
set_input_delay {*}$clk_outside -max 250 $requests
set_input_delay {*}$clk_outside -min 0 $requests

# west edge, commit handshake and lookup status
set handshake_in [get_ports {commit_ready_p0 commit_ready_p1}]
set handshake_out [get_ports {commit_valid commit_slots* commit_done cold_phase lookup_ready}]
set_input_delay {*}$clk_outside -max 345 $handshake_in
set_input_delay {*}$clk_outside -min 0 $handshake_in
set_output_delay {*}$clk_outside -max 345 $handshake_out
set_output_delay {*}$clk_outside -min 0 $handshake_out

# east edge, results of both pipes
set results [get_ports {p0_rsp_* p1_rsp_*}]
set_output_delay {*}$clk_outside -max 275 $results
set_output_delay {*}$clk_outside -min 0 $results

# north edge, AHB-Lite on hclk
set ahb_in [get_ports ahb_* -filter "direction == input"]
set ahb_out [get_ports ahb_* -filter "direction == output"]
set_input_delay {*}$hclk_outside -max 1100 $ahb_in
set_input_delay {*}$hclk_outside -min 0 $ahb_in
set_output_delay {*}$hclk_outside -max 1100 $ahb_out
set_output_delay {*}$hclk_outside -min 0 $ahb_out

# south edge, scan
# Chains 0 to 14 hold clk flops and chain 15 hclk flops. In the functional
# modes the chain ends are plain register outputs, so they keep the budgets
# of the commit and AHB ports.
set clk_scan_in {}
set clk_scan_out {}
foreach chain {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14} {
    lappend clk_scan_in [get_ports scan_in\[$chain\]]
    lappend clk_scan_out [get_ports scan_out\[$chain\]]
}
set_input_delay {*}$clk_outside -max 345 $clk_scan_in
set_input_delay {*}$clk_outside -min 0 $clk_scan_in
set_output_delay {*}$clk_outside -max 345 $clk_scan_out
set_output_delay {*}$clk_outside -min 0 $clk_scan_out
set_input_delay {*}$hclk_outside -max 1100 [get_ports {scan_in[15]}]
set_input_delay {*}$hclk_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$hclk_outside -max 1100 [get_ports {scan_out[15]}]
set_output_delay {*}$hclk_outside -min 0 [get_ports {scan_out[15]}]

# scan_en has no case analysis here, so that placement and repair also see
# the shift paths and pad them for hold. It changes only between shift and
# capture, where the tester leaves it a shift period to settle; arriving at
# the clock edge, its tree to every SE pin gets a whole clk period.
set_input_delay {*}$clk_outside -max 0 [get_ports scan_en]
set_input_delay {*}$clk_outside -min 0 [get_ports scan_en]

# clock domain crossings
# clk and hclk are asynchronous. Every crossing ends in a two-flop
# synchronizer or in a register that loads only after a synchronized
# request, so each path is held to one clk period.
# crossing from clk into hclk, bounded to one clk period
set_max_delay 690 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# no hold check into the other clock's synchronizers
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# crossing from hclk into clk, bounded to one clk period
set_max_delay 690 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# no hold check into the other clock's synchronizers
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# asynchronous resets
# rst_n and hresetn are asynchronous at the port and feed the first stage of
# their domain's synchronizer. Where the AHB slave's fix is in, hresetn also
# gates the register crossing's request into the clk side's synchronizer.
# They start at their domain's edge.
set_input_delay {*}$clk_outside 0 [get_ports rst_n]
set_input_delay {*}$hclk_outside 0 [get_ports hresetn]
# each reset is bounded like a crossing
set_max_delay 690 -ignore_clock_latency -from [get_ports {rst_n hresetn}]
# and has no hold check, as it is asynchronous to both clocks
set_false_path -hold -from [get_ports {rst_n hresetn}]
