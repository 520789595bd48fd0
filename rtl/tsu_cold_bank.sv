// One cold bank (entries whose index bits 9:8 equal BANK) in the centre row.
// The request crossbar picks the staged write or the one pipe whose cold
// lookup targets this bank. The cold phase lets only one pipe issue in a
// cycle, and window slots carry no lookups, so at most one source is active.

module tsu_cold_bank #(
  parameter int BANK = 0
) (
  input  logic         clk,
  input  logic         clk_reset,

  input  logic         pipe0_valid,
  input  logic [9:0]   pipe0_index,
  input  logic         pipe1_valid,
  input  logic [9:0]   pipe1_index,

  input  logic         write_valid,
  input  logic         write_cold,
  input  logic [9:0]   write_index,
  input  logic [127:0] write_codeword,

  output logic [127:0] read_data
);

  logic pipe0_hit;
  logic pipe1_hit;
  logic write_hit;

  assign pipe0_hit = pipe0_valid & (pipe0_index[9:8] == 2'(BANK));
  assign pipe1_hit = pipe1_valid & (pipe1_index[9:8] == 2'(BANK));
  assign write_hit = write_valid & write_cold & (write_index[9:8] == 2'(BANK));

  // Request crossbar
  logic [7:0] request_row;

  always_comb begin
    if (write_hit)
      request_row = write_index[7:0];
    else if (pipe0_hit)
      request_row = pipe0_index[7:0];
    else
      request_row = pipe1_index[7:0];
  end

  // S2 address and data
  logic         chip_enable;
  logic         write_enable;
  logic [7:0]   address;
  logic [127:0] write_data;

  always_ff @(posedge clk) begin
    if (clk_reset) begin
      chip_enable  <= 1'b0;
      write_enable <= 1'b0;
    end else begin
      chip_enable  <= write_hit | pipe0_hit | pipe1_hit;
      write_enable <= write_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (write_hit | pipe0_hit | pipe1_hit)
      address <= request_row;
  end

  always_ff @(posedge clk) begin
    if (write_hit)
      write_data <= write_codeword;
  end

  // Macro pair
  logic [127:0] macro_data;

  tsu_sram_256x64 u_low (
    .clk          (clk),
    .chip_enable  (chip_enable),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_data[63:0]),
    .read_data    (macro_data[63:0])
  );

  tsu_sram_256x64 u_high (
    .clk          (clk),
    .chip_enable  (chip_enable),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_data[127:64]),
    .read_data    (macro_data[127:64])
  );

  // S3 read flag and S4 read data
  logic read_pending;

  always_ff @(posedge clk) begin
    if (clk_reset)
      read_pending <= 1'b0;
    else
      read_pending <= chip_enable & ~write_enable;
  end

  always_ff @(posedge clk) begin
    if (read_pending)
      read_data <= macro_data;
  end

  // One source per cycle
  // The disable also covers an unknown reset, which four-state runs show
  // before the synchronized reset has arrived.
  assert property (@(posedge clk) disable iff (clk_reset !== 1'b0)
    2'(write_hit) + 2'(pipe0_hit) + 2'(pipe1_hit) <= 2'd1);

endmodule
