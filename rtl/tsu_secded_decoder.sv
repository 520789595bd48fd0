// Extended Hamming (64,57) decoder for one half word, split over S5 to S6
// (syndrome and overall parity) and S6 to S7 (correction and flags). Bit p of
// the codeword is Hamming position p, position 0 holds the overall parity and
// the data bits fill the positions that are not powers of two.

module tsu_secded_decoder (
  input  logic        clk,

  input  logic        codeword_valid,
  input  logic [63:0] codeword,

  input  logic        ecc_enable,
  output logic [56:0] data,
  output logic        corrected,
  output logic        uncorrectable
);

  function automatic logic [63:0] check_mask(int check);
    logic [63:0] mask;
    for (int position = 0; position < 64; position++)
      mask[position] = (position != 0) && ((position >> check) & 1) != 0;
    return mask;
  endfunction

  function automatic logic [5:0] data_position(int data_bit);
    int count;
    count = 0;
    for (int position = 3; position < 64; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (count == data_bit)
          return 6'(position);
        count++;
      end
    end
    return 6'd0;
  endfunction

  // S5 to S6: syndrome and parity
  logic [5:0]  syndrome_next;
  logic        parity_next;
  logic [56:0] stored_next;

  for (genvar j = 0; j < 6; j++) begin : g_syndrome
    assign syndrome_next[j] = ^(codeword & check_mask(j));
  end

  assign parity_next = ^codeword;

  for (genvar i = 0; i < 57; i++) begin : g_extract
    assign stored_next[i] = codeword[data_position(i)];
  end

  logic [5:0]  syndrome;
  logic        parity;
  logic [56:0] stored;

  always_ff @(posedge clk) begin
    if (codeword_valid) begin
      syndrome <= syndrome_next;
      parity   <= parity_next;
      stored   <= stored_next;
    end
  end

  // S6 to S7: correction
  for (genvar i = 0; i < 57; i++) begin : g_correct
    assign data[i] = stored[i] ^ (ecc_enable & parity & (syndrome == data_position(i)));
  end

  assign corrected     = ecc_enable & parity;
  assign uncorrectable = ecc_enable & ~parity & (syndrome != 6'd0);

endmodule
