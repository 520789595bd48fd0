// East end of one pipe (S5 to S7): the cold return crossbar, one decoder per
// half word, the table-live mask and the result registers at the pins. The
// committed ECC enable and live bits travel down the pipe with the commit
// token, so lookups from slot G onwards see the new values and earlier ones
// the old. Error counts leave two cycles after their results.

module tsu_result_stage #(
  parameter int HOT_TABLES = 4
) (
  input  logic                        clk,
  input  logic                        clk_reset,

  input  logic                        control_token,
  input  logic                        control_ecc_enable,
  input  logic [HOT_TABLES-1:0]       control_hot_live,
  input  logic                        control_cold_live,

  input  logic                        cold_request_valid,
  input  logic [1:0]                  cold_request_bank,

  input  logic [HOT_TABLES-1:0]       hot_read_valid,
  input  logic [128*HOT_TABLES-1:0]   hot_read_data,
  input  logic [4*128-1:0]            bank_read_data,

  output logic [HOT_TABLES-1:0]       rsp_hot_valid,
  output logic [114*HOT_TABLES-1:0]   rsp_hot_data,
  output logic [HOT_TABLES-1:0]       rsp_hot_error,
  output logic                        rsp_cold_valid,
  output logic [113:0]                rsp_cold_data,
  output logic                        rsp_cold_error,

  output logic [3:0]                  corrected,
  output logic [3:0]                  uncorrectable
);

  localparam int RESULTS  = HOT_TABLES + 1;
  localparam int COLD     = HOT_TABLES;
  localparam int SNAPSHOT = HOT_TABLES + 2;

  // Control snapshot
  // Each stage's copy is loaded from the stage before it rather than from the
  // control block, because the next COMMIT can replace the control values
  // before this commit's token has reached S6.
  logic [5:2]                token;
  logic [6:2][SNAPSHOT-1:0]  snapshot;

  always_ff @(posedge clk) begin
    if (clk_reset)
      token <= '0;
    else
      token <= {token[4:2], control_token};
  end

  always_ff @(posedge clk) begin
    if (clk_reset)
      snapshot[2] <= '0;
    else if (control_token)
      snapshot[2] <= {control_cold_live, control_hot_live, control_ecc_enable};
  end

  for (genvar k = 3; k <= 6; k++) begin : g_snapshot
    always_ff @(posedge clk) begin
      if (clk_reset)
        snapshot[k] <= '0;
      else if (token[k-1])
        snapshot[k] <= snapshot[k-1];
    end
  end

  logic               ecc_enable;
  logic [RESULTS-1:0] live;

  assign ecc_enable = snapshot[6][0];
  assign live       = snapshot[6][SNAPSHOT-1:1];

  // Cold request S2 to S4
  logic [4:2]       cold_valid;
  logic [4:2][1:0]  cold_bank;

  always_ff @(posedge clk) begin
    if (clk_reset)
      cold_valid <= '0;
    else
      cold_valid <= {cold_valid[3:2], cold_request_valid};
  end

  always_ff @(posedge clk) begin
    if (cold_request_valid)
      cold_bank[2] <= cold_request_bank;
    if (cold_valid[2])
      cold_bank[3] <= cold_bank[2];
    if (cold_valid[3])
      cold_bank[4] <= cold_bank[3];
  end

  // S5 and return crossbar
  logic [RESULTS-1:0]        s5_valid;
  logic [RESULTS-1:0][127:0] s5_codeword;

  always_ff @(posedge clk) begin
    if (clk_reset)
      s5_valid <= '0;
    else
      s5_valid <= {cold_valid[4], hot_read_valid};
  end

  for (genvar t = 0; t < HOT_TABLES; t++) begin : g_s5_hot
    always_ff @(posedge clk) begin
      if (hot_read_valid[t])
        s5_codeword[t] <= hot_read_data[128*t +: 128];
    end
  end

  always_ff @(posedge clk) begin
    if (cold_valid[4])
      s5_codeword[COLD] <= bank_read_data[128*cold_bank[4] +: 128];
  end

  // S6 decoders
  logic [RESULTS-1:0]        s6_valid;
  logic [RESULTS-1:0][113:0] decoded;
  logic [RESULTS-1:0][1:0]   half_corrected;
  logic [RESULTS-1:0][1:0]   half_uncorrectable;

  always_ff @(posedge clk) begin
    if (clk_reset)
      s6_valid <= '0;
    else
      s6_valid <= s5_valid;
  end

  for (genvar r = 0; r < RESULTS; r++) begin : g_result
    for (genvar h = 0; h < 2; h++) begin : g_half
      tsu_secded_decoder u_decoder (
        .clk            (clk),
        .codeword_valid (s5_valid[r]),
        .codeword       (s5_codeword[r][64*h +: 64]),
        .ecc_enable     (ecc_enable),
        .data           (decoded[r][57*h +: 57]),
        .corrected      (half_corrected[r][h]),
        .uncorrectable  (half_uncorrectable[r][h])
      );
    end
  end

  // S7 result registers
  logic [RESULTS-1:0]        accept;
  logic [RESULTS-1:0]        s7_valid;
  logic [RESULTS-1:0][113:0] s7_data;
  logic [RESULTS-1:0]        s7_error;
  logic [RESULTS-1:0][1:0]   s7_corrected;
  logic [RESULTS-1:0][1:0]   s7_uncorrectable;

  assign accept = s6_valid & live;

  always_ff @(posedge clk) begin
    if (clk_reset) begin
      s7_valid         <= '0;
      s7_error         <= '0;
      s7_corrected     <= '0;
      s7_uncorrectable <= '0;
    end else begin
      s7_valid <= s6_valid;
      for (int r = 0; r < RESULTS; r++) begin
        s7_error[r]         <= accept[r] & (|half_uncorrectable[r]);
        s7_corrected[r]     <= half_corrected[r] & {2{accept[r]}};
        s7_uncorrectable[r] <= half_uncorrectable[r] & {2{accept[r]}};
      end
    end
  end

  // Data is cleared when the valid falls so that an idle output reads zero.
  for (genvar r = 0; r < RESULTS; r++) begin : g_s7_data
    always_ff @(posedge clk) begin
      if (clk_reset)
        s7_data[r] <= '0;
      else if (s6_valid[r] | s7_valid[r])
        s7_data[r] <= accept[r] ? decoded[r] : '0;
    end
  end

  assign rsp_hot_valid  = s7_valid[HOT_TABLES-1:0];
  assign rsp_hot_data   = s7_data[HOT_TABLES-1:0];
  assign rsp_hot_error  = s7_error[HOT_TABLES-1:0];
  assign rsp_cold_valid = s7_valid[COLD];
  assign rsp_cold_data  = s7_data[COLD];
  assign rsp_cold_error = s7_error[COLD];

  // Error counts
  // The ten flags of a pipe are summed in two registered steps, low and high
  // half words first, because a single ten-input sum missed the period.
  logic [2:0] low_corrected_count;
  logic [2:0] high_corrected_count;
  logic [2:0] low_uncorrectable_count;
  logic [2:0] high_uncorrectable_count;

  always_comb begin
    low_corrected_count      = '0;
    high_corrected_count     = '0;
    low_uncorrectable_count  = '0;
    high_uncorrectable_count = '0;
    for (int r = 0; r < RESULTS; r++) begin
      low_corrected_count      = low_corrected_count + 3'(s7_corrected[r][0]);
      high_corrected_count     = high_corrected_count + 3'(s7_corrected[r][1]);
      low_uncorrectable_count  = low_uncorrectable_count + 3'(s7_uncorrectable[r][0]);
      high_uncorrectable_count = high_uncorrectable_count + 3'(s7_uncorrectable[r][1]);
    end
  end

  logic [2:0] low_corrected;
  logic [2:0] high_corrected;
  logic [2:0] low_uncorrectable;
  logic [2:0] high_uncorrectable;

  always_ff @(posedge clk) begin
    if (clk_reset) begin
      low_corrected      <= '0;
      high_corrected     <= '0;
      low_uncorrectable  <= '0;
      high_uncorrectable <= '0;
    end else begin
      low_corrected      <= low_corrected_count;
      high_corrected     <= high_corrected_count;
      low_uncorrectable  <= low_uncorrectable_count;
      high_uncorrectable <= high_uncorrectable_count;
    end
  end

  always_ff @(posedge clk) begin
    if (clk_reset) begin
      corrected     <= '0;
      uncorrectable <= '0;
    end else begin
      corrected     <= 4'(low_corrected) + 4'(high_corrected);
      uncorrectable <= 4'(low_uncorrectable) + 4'(high_uncorrectable);
    end
  end

endmodule
