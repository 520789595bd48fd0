// Saturating event counter with clear on write

module tsu_regs_counter #(
  parameter int WIDTH      = 32,
  parameter int STEP_WIDTH = 4
) (
  input  logic                  clk,
  input  logic                  clk_reset,
  input  logic                  clear,
  input  logic [STEP_WIDTH-1:0] step,
  output logic [WIDTH-1:0]      count
);

  logic [STEP_WIDTH-1:0] step_held;
  logic [WIDTH:0]        sum;

  // The counts arrive from the east band, so we register them here before
  // the adder rather than put the wire and the carry chain in one cycle.
  always_ff @(posedge clk) begin
    if (clk_reset)
      step_held <= '0;
    else
      step_held <= step;
  end

  assign sum = {1'b0, count} + (WIDTH + 1)'(step_held);

  always_ff @(posedge clk) begin
    if (clk_reset)
      count <= '0;
    else if (clear)
      count <= '0;
    else if (step_held != '0)
      count <= sum[WIDTH] ? '1 : sum[WIDTH-1:0];
  end

endmodule
