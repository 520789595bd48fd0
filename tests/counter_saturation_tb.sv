// Saturation of the 32-bit error counters: the bench's saturation run with the counters deposited near their top

module tsu_tb_counter_start;

  tsu_tb bench ();

  logic [31:0] start;

  // The counters hold their value while no count arrives, so we deposit between edges of a quiet cycle.
  initial begin
    if ($value$plusargs("counter_start=%h", start)) begin
      wait (bench.counter_start_due);
      @(negedge bench.clk);
      bench.dut.u_control.u_regs.u_p0_corrected.count = start;
      bench.dut.u_control.u_regs.u_p0_uncorrectable.count = start;
      bench.dut.u_control.u_regs.u_p1_corrected.count = start;
      bench.dut.u_control.u_regs.u_p1_uncorrectable.count = start;
      $display("[%0d] error counters deposited at 0x%08h", bench.cycle, start);
    end
  end

endmodule
