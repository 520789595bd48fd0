# Multicycle exception on the table-mode bits without a written reason

create_clock -name clk -period 690 [get_ports clk]

# live bits into the result stages
# enable: u_control.u_updater.snapshot[5:1]
set_multicycle_path -setup 2 \
    -from [get_cells {u_control.u_updater.snapshot[1]* u_control.u_updater.snapshot[5]*}] \
    -to [get_cells u_result*]
set_multicycle_path -hold 1 \
    -from [get_cells {u_control.u_updater.snapshot[1]* u_control.u_updater.snapshot[5]*}] \
    -to [get_cells u_result*]
