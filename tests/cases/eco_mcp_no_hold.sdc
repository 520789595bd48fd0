# Multicycle exception on the ECC enable with its hold multiplier missing

create_clock -name clk -period 690 [get_ports clk]

# ECC enable into the pipe 0 decoders
# reason: the snapshot changes only inside a commit window, which both pipes leave empty
# enable: u_control.u_updater.snapshot[0]
set_multicycle_path -setup 2 -from [get_cells {u_control.u_updater.snapshot[0]*}] -to [get_cells u_pipe0*]
set_multicycle_path -hold 1 -from [get_cells {u_control.u_updater.snapshot[0]*}] -to [get_cells u_pipe0*]

# ECC enable into the pipe 1 decoders
# reason: the snapshot changes only inside a commit window, which both pipes leave empty
# enable: u_control.u_updater.snapshot[0]
set_multicycle_path -setup 2 -from [get_cells {u_control.u_updater.snapshot[0]*}] -to [get_cells u_pipe1*]
