// Request registers of one pipe at the west edge (S1). Lookups are taken
// only while lookup_ready is high, and a cold request is checked against
// cold_phase as it is registered. In a window slot every request held in S1
// is dropped and counted as a window drop, otherwise a cold request in the
// wrong phase is dropped and counted as a phase drop.

module tsu_ingress #(
  parameter int HOT_TABLES = 4,
  parameter bit COLD_PHASE = 1'b0
) (
  input  logic                      clk,
  input  logic                      clk_reset,
  input  logic                      lookup_ready,
  input  logic                      cold_phase,
  input  logic                      window,

  input  logic [HOT_TABLES-1:0]     req_hot_valid,
  input  logic [8*HOT_TABLES-1:0]   req_hot_index,
  input  logic                      req_cold_valid,
  input  logic [9:0]                req_cold_index,

  output logic [HOT_TABLES-1:0]     hot_valid,
  output logic [8*HOT_TABLES-1:0]   hot_index,
  output logic                      cold_valid,
  output logic [9:0]                cold_index,

  output logic [2:0]                window_drops,
  output logic                      phase_drop
);

  logic [HOT_TABLES-1:0] accept_hot;
  logic                  accept_cold;
  logic                  in_phase;

  logic [HOT_TABLES-1:0] s1_hot_valid;
  logic                  s1_cold_valid;
  logic                  s1_cold_misphase;

  // Accept
  assign accept_hot  = req_hot_valid & {HOT_TABLES{lookup_ready}};
  assign accept_cold = req_cold_valid & lookup_ready;
  assign in_phase    = (cold_phase == COLD_PHASE);

  // S1
  always_ff @(posedge clk) begin
    if (clk_reset) begin
      s1_hot_valid     <= '0;
      s1_cold_valid    <= 1'b0;
      s1_cold_misphase <= 1'b0;
    end else begin
      s1_hot_valid     <= accept_hot;
      s1_cold_valid    <= accept_cold & in_phase;
      s1_cold_misphase <= accept_cold & ~in_phase;
    end
  end

  for (genvar t = 0; t < HOT_TABLES; t++) begin : g_hot_index
    always_ff @(posedge clk) begin
      if (accept_hot[t])
        hot_index[8*t +: 8] <= req_hot_index[8*t +: 8];
    end
  end

  always_ff @(posedge clk) begin
    if (accept_cold & in_phase)
      cold_index <= req_cold_index;
  end

  // Window slot drop
  assign hot_valid  = s1_hot_valid & {HOT_TABLES{~window}};
  assign cold_valid = s1_cold_valid & ~window;

  // Drop counts
  logic [2:0] window_count;

  always_comb begin
    window_count = 3'(s1_cold_valid | s1_cold_misphase);
    for (int t = 0; t < HOT_TABLES; t++)
      window_count = window_count + 3'(s1_hot_valid[t]);
  end

  always_ff @(posedge clk) begin
    if (clk_reset) begin
      window_drops <= '0;
      phase_drop   <= 1'b0;
    end else begin
      window_drops <= window ? window_count : 3'd0;
      phase_drop   <= s1_cold_misphase & ~window;
    end
  end

endmodule
