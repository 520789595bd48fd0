// Reset synchronizers, clk-side reset stretch and the lookup phase outputs

module tsu_reset_control (
  input  logic clk,
  input  logic rst_n,
  input  logic hclk,
  input  logic hresetn,
  output logic clk_reset,
  output logic lookup_ready,
  output logic cold_phase,
  output logic hclk_reset
);

  logic       rst_n_sync;
  logic       hresetn_sync;
  logic [4:0] stretch;
  logic       stretch_done;

  tsu_sync u_rst_n_sync (
    .clk      (clk),
    .async_in (rst_n),
    .sync_out (rst_n_sync)
  );

  tsu_sync u_hresetn_sync (
    .clk      (hclk),
    .async_in (hresetn),
    .sync_out (hresetn_sync)
  );

  assign hclk_reset = !hresetn_sync;

  // Stretch to 32 cycles
  assign stretch_done = rst_n_sync && stretch == 5'd31;

  always_ff @(posedge clk) begin
    if (!rst_n_sync)
      stretch <= '0;
    else if (stretch != 5'd31)
      stretch <= stretch + 5'd1;
  end

  always_ff @(posedge clk) begin
    clk_reset    <= !stretch_done;
    lookup_ready <= stretch_done;
  end

  // Cold lookup phase
  always_ff @(posedge clk) begin
    if (clk_reset)
      cold_phase <= 1'b0;
    else
      cold_phase <= !cold_phase;
  end

endmodule
