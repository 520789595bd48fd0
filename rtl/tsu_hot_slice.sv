// One pipe's copy of one hot table: a face-to-face macro pair and its channel
// registers. A staged write for this table takes the S2 registers in place of
// the lookup, which the ingress has already dropped for that window slot.
// Both pipes' copies of a table see the same write at the same edge.

module tsu_hot_slice #(
  parameter int TABLE = 0
) (
  input  logic         clk,
  input  logic         clk_reset,

  input  logic         lookup_valid,
  input  logic [7:0]   lookup_index,

  input  logic         write_valid,
  input  logic         write_cold,
  input  logic [1:0]   write_table,
  input  logic [7:0]   write_index,
  input  logic [127:0] write_codeword,

  output logic         read_valid,
  output logic [127:0] read_data
);

  logic write_hit;

  assign write_hit = write_valid & ~write_cold & (write_table == 2'(TABLE));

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
      chip_enable  <= write_hit | lookup_valid;
      write_enable <= write_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (write_hit | lookup_valid)
      address <= write_hit ? write_index : lookup_index;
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
    if (clk_reset) begin
      read_pending <= 1'b0;
      read_valid   <= 1'b0;
    end else begin
      read_pending <= chip_enable & ~write_enable;
      read_valid   <= read_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending)
      read_data <= macro_data;
  end

endmodule
