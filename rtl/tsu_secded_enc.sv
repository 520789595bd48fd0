// SEC-DED (64,57) encoder for one half word

module tsu_secded_enc (
  input  logic [56:0] data,
  output logic [63:0] codeword
);

  always_comb begin
    int data_bit;
    logic [5:0] position_bits;

    codeword = '0;
    data_bit = 0;

    // Data positions
    for (int position = 1; position < 64; position++) begin
      if ((position & (position - 1)) != 0) begin
        codeword[position] = data[data_bit];
        data_bit++;
      end
    end

    // Check bits
    for (int check = 0; check < 6; check++) begin
      for (int position = 3; position < 64; position++) begin
        if ((position & (position - 1)) != 0 && position[check]) begin
          codeword[1 << check] ^= codeword[position];
        end
      end
    end

    // Overall parity
    // We fold the check bits out of the overall parity: a data bit enters it
    // once directly and once per check bit that covers it, so only data
    // positions with an even number of set bits remain. This keeps the tree
    // as shallow as the check bits.
    for (int position = 3; position < 64; position++) begin
      position_bits = 6'(position);
      if ((position & (position - 1)) != 0 && !(^position_bits)) begin
        codeword[0] ^= codeword[position];
      end
    end
  end

endmodule
