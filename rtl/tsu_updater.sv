// Batch updater: staging buffer, commit handshake and the write pipeline up to W1.
//
// A push encodes the staging registers into two codewords, which go to the
// staging SRAMs, while the target and index go to flops. A COMMIT takes the
// control snapshot and reads entries 0 and 1 ahead, so W1 already holds entry
// 0 and the SRAMs show entry 1 when commit_valid rises. From the handshake in
// slot G we then move one entry per cycle into W1, entry k in cycle G+k+1,
// and drive the window, the token and commit_done from registered state.

module tsu_updater #(
  parameter int HOT_TABLES = 4
) (
  input  logic                  clk,
  input  logic                  clk_reset,
  input  logic                  lookup_ready,
  input  logic                  push,
  input  logic                  commit,
  input  logic [9:0]            stage_index,
  input  logic [2:0]            stage_target,
  input  logic [113:0]          stage_data,
  input  logic [3:0][5:0]       inject_position,
  input  logic [3:0]            inject_enable,
  input  logic [HOT_TABLES+1:0] control_pending,
  output logic [7:0]            stage_count,
  output logic                  commit_running,
  output logic [HOT_TABLES+1:0] control_active,
  output logic                  access_hold,
  input  logic                  commit_ready_p0,
  input  logic                  commit_ready_p1,
  output logic                  commit_valid,
  output logic [7:0]            commit_slots,
  output logic                  commit_done,
  output logic                  write_valid,
  output logic                  write_cold,
  output logic [1:0]            write_table,
  output logic [9:0]            write_index,
  output logic [127:0]          write_codeword,
  output logic                  window,
  output logic                  control_token,
  output logic                  control_ecc_enable,
  output logic [HOT_TABLES-1:0] control_hot_live,
  output logic                  control_cold_live
);

  localparam int ENTRIES = 128;

  logic [63:0]                low_encoded;
  logic [63:0]                high_encoded;
  logic [63:0]                low_flip;
  logic [63:0]                high_flip;
  logic [127:0]               push_codeword;
  logic                       push_cold;
  logic [1:0]                 push_upper;

  logic [ENTRIES-1:0]         entry_cold;
  logic [ENTRIES-1:0][1:0]    entry_upper;
  logic [ENTRIES-1:0][7:0]    entry_row;

  logic                       sram_enable;
  logic                       sram_write;
  logic [6:0]                 sram_address;
  logic [63:0]                low_read;
  logic [63:0]                high_read;

  logic [1:0]                 preload;
  logic [1:0]                 done_delay;
  logic [7:0]                 remaining;
  logic [6:0]                 entry_pointer;
  logic [1:0]                 ready_armed;
  logic                       handshake;
  logic                       last_slot;
  logic                       window_next;
  logic                       has_entries;
  logic                       w1_load;
  logic                       w1_fill;
  logic                       w1_cold;
  logic [1:0]                 w1_upper;
  logic [7:0]                 w1_row;
  logic [HOT_TABLES+1:0]      snapshot;
  logic [2:0]                 token_trail;

  // Push encode and injection
  tsu_secded_enc u_low_encoder (
    .data     (stage_data[56:0]),
    .codeword (low_encoded)
  );

  tsu_secded_enc u_high_encoder (
    .data     (stage_data[113:57]),
    .codeword (high_encoded)
  );

  always_comb begin
    low_flip  = '0;
    high_flip = '0;
    for (int field = 0; field < 2; field++) begin
      if (inject_enable[field])
        low_flip[inject_position[field]] = 1'b1;
      if (inject_enable[field + 2])
        high_flip[inject_position[field + 2]] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (push)
      push_codeword <= {high_encoded ^ high_flip, low_encoded ^ low_flip};
  end

  // Staged targets and indices
  // A hot entry keeps its table number in the two bits that hold the bank of
  // a cold entry, so each entry needs 11 flops.
  assign push_cold  = stage_target == 3'd4;
  assign push_upper = push_cold ? stage_index[9:8] : stage_target[1:0];

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (push && stage_count[6:0] == 7'(entry)) begin
        entry_cold[entry]  <= push_cold;
        entry_upper[entry] <= push_upper;
        entry_row[entry]   <= stage_index[7:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clk_reset)
      stage_count <= '0;
    else if (push)
      stage_count <= stage_count + 8'd1;
    else if (commit_done)
      stage_count <= '0;
  end

  assign has_entries = stage_count != '0;

  // Staging SRAMs
  always_ff @(posedge clk) begin
    if (clk_reset) begin
      sram_enable <= 1'b0;
      sram_write  <= 1'b0;
    end
    else begin
      sram_enable <= push
                  || (commit && has_entries)
                  || (preload[0] && stage_count > 8'd1)
                  || (handshake && stage_count > 8'd2)
                  || (window && remaining > 8'd3);
      sram_write  <= push;
    end
  end

  always_ff @(posedge clk) begin
    if (clk_reset)
      sram_address <= '0;
    else if (push)
      sram_address <= stage_count[6:0];
    else if (commit)
      sram_address <= '0;
    else if (sram_enable && !sram_write)
      sram_address <= sram_address + 7'd1;
  end

  tsu_sram_128x64 u_low_sram (
    .clk          (clk),
    .chip_enable  (sram_enable),
    .write_enable (sram_write),
    .address      (sram_address),
    .write_data   (push_codeword[63:0]),
    .read_data    (low_read)
  );

  tsu_sram_128x64 u_high_sram (
    .clk          (clk),
    .chip_enable  (sram_enable),
    .write_enable (sram_write),
    .address      (sram_address),
    .write_data   (push_codeword[127:64]),
    .read_data    (high_read)
  );

  // Commit sequence
  // The commit counts as running until two cycles after commit_done, when
  // the last entry has left the table channels' write registers. A reset
  // before then can still stop a write, so it must be reported as a cut.
  always_ff @(posedge clk) begin
    if (clk_reset)
      done_delay <= '0;
    else
      done_delay <= {done_delay[0], commit_done};
  end

  always_ff @(posedge clk) begin
    if (clk_reset)
      commit_running <= 1'b0;
    else if (commit)
      commit_running <= 1'b1;
    else if (done_delay[1])
      commit_running <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (clk_reset)
      preload <= '0;
    else
      preload <= {preload[0], commit};
  end

  always_ff @(posedge clk) begin
    if (clk_reset)
      remaining <= '0;
    else if (commit)
      remaining <= has_entries ? stage_count : 8'd1;
    else if (window)
      remaining <= remaining - 8'd1;
  end

  // Handshake
  // The readies arrive late in the cycle, so they meet only the armed and
  // valid flops in one AND before the registers below.
  assign handshake = commit_valid
                  && ready_armed[0]
                  && ready_armed[1]
                  && commit_ready_p0
                  && commit_ready_p1;

  always_ff @(posedge clk) begin
    if (clk_reset)
      ready_armed[0] <= 1'b0;
    else if (handshake)
      ready_armed[0] <= 1'b0;
    else if (lookup_ready && !commit_ready_p0)
      ready_armed[0] <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (clk_reset)
      ready_armed[1] <= 1'b0;
    else if (handshake)
      ready_armed[1] <= 1'b0;
    else if (lookup_ready && !commit_ready_p1)
      ready_armed[1] <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (clk_reset)
      commit_valid <= 1'b0;
    else if (preload[1])
      commit_valid <= 1'b1;
    else if (handshake)
      commit_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (clk_reset)
      commit_slots <= '0;
    else if (preload[1])
      commit_slots <= remaining;
    else if (handshake)
      commit_slots <= '0;
  end

  // Window, token and done
  assign last_slot   = remaining == 8'd1;
  assign window_next = handshake || (window && !last_slot);

  always_ff @(posedge clk) begin
    if (clk_reset) begin
      window        <= 1'b0;
      write_valid   <= 1'b0;
      control_token <= 1'b0;
      commit_done   <= 1'b0;
    end
    else begin
      window        <= window_next;
      write_valid   <= window_next && has_entries;
      control_token <= handshake;
      commit_done   <= (handshake && stage_count < 8'd3) || (window && remaining == 8'd3);
    end
  end

  // W1 registers
  // W1 takes entry 0 when the read-ahead finishes, before the handshake,
  // because the readies come too late to steer 139 flops in slot G. Until
  // write_valid rises it holds that entry, and it is zero at every other time
  // outside a window.
  assign w1_load = preload[1] || window;
  assign w1_fill = (preload[1] && has_entries) || (window && !last_slot);

  always_ff @(posedge clk) begin
    if (clk_reset)
      entry_pointer <= '0;
    else if (commit)
      entry_pointer <= '0;
    else if (w1_load)
      entry_pointer <= entry_pointer + 7'd1;
  end

  always_ff @(posedge clk) begin
    if (clk_reset) begin
      w1_cold        <= 1'b0;
      w1_upper       <= '0;
      w1_row         <= '0;
      write_codeword <= '0;
    end
    else if (w1_load) begin
      if (w1_fill) begin
        w1_cold        <= entry_cold[entry_pointer];
        w1_upper       <= entry_upper[entry_pointer];
        w1_row         <= entry_row[entry_pointer];
        write_codeword <= {high_read, low_read};
      end
      else begin
        w1_cold        <= 1'b0;
        w1_upper       <= '0;
        w1_row         <= '0;
        write_codeword <= '0;
      end
    end
  end

  assign write_cold  = w1_cold;
  assign write_table = w1_upper;
  assign write_index = {w1_upper, w1_row};

  // Control snapshot
  always_ff @(posedge clk) begin
    if (clk_reset)
      snapshot <= '0;
    else if (commit)
      snapshot <= control_pending;
  end

  assign control_ecc_enable = snapshot[0];
  assign control_hot_live   = snapshot[HOT_TABLES:1];
  assign control_cold_live  = snapshot[HOT_TABLES+1];

  always_ff @(posedge clk) begin
    if (clk_reset)
      control_active <= '0;
    else if (control_token)
      control_active <= snapshot;
  end

  // Token drain
  // The S7 copy of the control values loads at edge G+7. We hold off new
  // register accesses from G+1 to G+4, so a COMMIT cannot reach the snapshot
  // before that edge.
  always_ff @(posedge clk) begin
    if (clk_reset)
      token_trail <= '0;
    else
      token_trail <= {token_trail[1:0], control_token};
  end

  assign access_hold = control_token || token_trail != '0;

endmodule
