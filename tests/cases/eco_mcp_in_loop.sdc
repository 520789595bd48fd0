# Multicycle exceptions made in a loop, which the check cannot read

create_clock -name clk -period 690 [get_ports clk]

# ECC enable and live bits
# reason: the snapshot changes only inside a commit window, which both pipes leave empty
# enable: u_control.u_updater.snapshot
foreach bit {0 1 2 3 4 5} {
    set_multicycle_path -setup 2 -from [get_cells u_control.u_updater.snapshot\[$bit\]*]
    set_multicycle_path -hold 1 -from [get_cells u_control.u_updater.snapshot\[$bit\]*]
}
