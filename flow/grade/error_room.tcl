# room for one spare gate on the S7 error registers' late input
foreach pipe {0 1} {
    for {set result 0} {$result < 5} {incr result} {
        set_clock_uncertainty -setup $spare_error_uncertainty \
            [get_pins "u_p${pipe}_result.s7_error\\\[$result\\\]\$_DFF_P_/CLK"]
    }
}
