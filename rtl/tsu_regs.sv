// Clock-domain registers: control, staging, commit, counters and the read mux

module tsu_regs #(
  parameter int HOT_TABLES = 4
) (
  input  logic                  clk,
  input  logic                  clk_reset,
  input  logic                  access_valid,
  input  logic [4:0]            access_address,
  input  logic                  access_write,
  input  logic [31:0]           access_data,
  input  logic                  access_busy,
  output logic [31:0]           response_data,
  output logic                  response_error,
  output logic                  commit_report,
  output logic [HOT_TABLES+1:0] control_pending,
  output logic [9:0]            stage_index,
  output logic [2:0]            stage_target,
  output logic [113:0]          stage_data,
  output logic [3:0][5:0]       inject_position,
  output logic [3:0]            inject_enable,
  output logic                  push,
  output logic                  commit,
  input  logic [7:0]            stage_count,
  input  logic                  commit_running,
  input  logic [HOT_TABLES+1:0] control_active,
  input  logic [3:0]            p0_corrected,
  input  logic [3:0]            p0_uncorrectable,
  input  logic [2:0]            p0_window_drops,
  input  logic                  p0_phase_drop,
  input  logic [3:0]            p1_corrected,
  input  logic [3:0]            p1_uncorrectable,
  input  logic [2:0]            p1_window_drops,
  input  logic                  p1_phase_drop
);

  localparam logic [4:0] WORD_CONTROL          = 5'd4;
  localparam logic [4:0] WORD_CONTROL_ACTIVE   = 5'd5;
  localparam logic [4:0] WORD_STAGE_ENTRY      = 5'd8;
  localparam logic [4:0] WORD_STAGE_DATA0      = 5'd9;
  localparam logic [4:0] WORD_STAGE_DATA1      = 5'd10;
  localparam logic [4:0] WORD_STAGE_DATA2      = 5'd11;
  localparam logic [4:0] WORD_STAGE_DATA3      = 5'd12;
  localparam logic [4:0] WORD_STAGE_INJECT     = 5'd13;
  localparam logic [4:0] WORD_STAGE_PUSH       = 5'd14;
  localparam logic [4:0] WORD_COMMIT           = 5'd16;
  localparam logic [4:0] WORD_STAGE_COUNT      = 5'd17;
  localparam logic [4:0] WORD_P0_WINDOW_DROPS  = 5'd20;
  localparam logic [4:0] WORD_P1_WINDOW_DROPS  = 5'd21;
  localparam logic [4:0] WORD_P0_PHASE_DROPS   = 5'd22;
  localparam logic [4:0] WORD_P1_PHASE_DROPS   = 5'd23;
  localparam logic [4:0] WORD_P0_CORRECTED     = 5'd24;
  localparam logic [4:0] WORD_P0_UNCORRECTABLE = 5'd25;
  localparam logic [4:0] WORD_P1_CORRECTED     = 5'd26;
  localparam logic [4:0] WORD_P1_UNCORRECTABLE = 5'd27;

  localparam logic [2:0] TARGET_COLD = 3'd4;

  logic        write_access;
  logic        target_legal;
  logic        push_refused;
  logic        write_refused;
  logic        commit_answer;
  logic [31:0] read_value;
  logic [31:0] control_image;
  logic [31:0] active_image;
  logic [31:0] inject_image;
  logic [7:0]  counter_clear;
  logic [15:0] p0_window_count;
  logic [15:0] p1_window_count;
  logic [15:0] p0_phase_count;
  logic [15:0] p1_phase_count;
  logic [31:0] p0_corrected_count;
  logic [31:0] p0_uncorrectable_count;
  logic [31:0] p1_corrected_count;
  logic [31:0] p1_uncorrectable_count;

  // Write decode and refusals
  assign write_access = access_valid && access_write;
  assign target_legal = stage_target == TARGET_COLD || stage_target < 3'(HOT_TABLES);
  assign push_refused = stage_count[7] || commit_running || !target_legal;

  always_comb begin
    write_refused = 1'b0;
    case (access_address)
      WORD_CONTROL:    write_refused = commit_running;
      WORD_STAGE_PUSH: write_refused = push_refused;
      WORD_COMMIT:     write_refused = commit_running;
      default:         write_refused = 1'b0;
    endcase
  end

  assign push   = write_access && access_address == WORD_STAGE_PUSH && !push_refused;
  assign commit = write_access && access_address == WORD_COMMIT && !commit_running;

  // Control
  always_ff @(posedge clk) begin
    if (clk_reset)
      control_pending <= '0;
    else if (write_access && access_address == WORD_CONTROL && !commit_running)
      control_pending <= {access_data[8], access_data[4 +: HOT_TABLES], access_data[0]};
  end

  // Staging registers
  always_ff @(posedge clk) begin
    if (clk_reset) begin
      stage_index  <= '0;
      stage_target <= '0;
    end
    else if (write_access && access_address == WORD_STAGE_ENTRY) begin
      stage_index  <= access_data[9:0];
      stage_target <= access_data[18:16];
    end
  end

  always_ff @(posedge clk) begin
    if (clk_reset)
      stage_data[31:0] <= '0;
    else if (write_access && access_address == WORD_STAGE_DATA0)
      stage_data[31:0] <= access_data;
  end

  always_ff @(posedge clk) begin
    if (clk_reset)
      stage_data[63:32] <= '0;
    else if (write_access && access_address == WORD_STAGE_DATA1)
      stage_data[63:32] <= access_data;
  end

  always_ff @(posedge clk) begin
    if (clk_reset)
      stage_data[95:64] <= '0;
    else if (write_access && access_address == WORD_STAGE_DATA2)
      stage_data[95:64] <= access_data;
  end

  always_ff @(posedge clk) begin
    if (clk_reset)
      stage_data[113:96] <= '0;
    else if (write_access && access_address == WORD_STAGE_DATA3)
      stage_data[113:96] <= access_data[17:0];
  end

  // Injection, cleared by an accepted push
  always_ff @(posedge clk) begin
    if (clk_reset) begin
      inject_position <= '0;
      inject_enable   <= '0;
    end
    else if (push) begin
      inject_position <= '0;
      inject_enable   <= '0;
    end
    else if (write_access && access_address == WORD_STAGE_INJECT) begin
      for (int field = 0; field < 4; field++) begin
        inject_position[field] <= access_data[8 * field +: 6];
        inject_enable[field]   <= access_data[8 * field + 6];
      end
    end
  end

  // Counters
  always_comb begin
    counter_clear = '0;
    for (int counter = 0; counter < 8; counter++) begin
      counter_clear[counter] = write_access && access_address == WORD_P0_WINDOW_DROPS + 5'(counter);
    end
  end

  tsu_regs_counter #(.WIDTH(16), .STEP_WIDTH(3)) u_p0_window_drops (
    .clk       (clk),
    .clk_reset (clk_reset),
    .clear     (counter_clear[0]),
    .step      (p0_window_drops),
    .count     (p0_window_count)
  );

  tsu_regs_counter #(.WIDTH(16), .STEP_WIDTH(3)) u_p1_window_drops (
    .clk       (clk),
    .clk_reset (clk_reset),
    .clear     (counter_clear[1]),
    .step      (p1_window_drops),
    .count     (p1_window_count)
  );

  tsu_regs_counter #(.WIDTH(16), .STEP_WIDTH(1)) u_p0_phase_drops (
    .clk       (clk),
    .clk_reset (clk_reset),
    .clear     (counter_clear[2]),
    .step      (p0_phase_drop),
    .count     (p0_phase_count)
  );

  tsu_regs_counter #(.WIDTH(16), .STEP_WIDTH(1)) u_p1_phase_drops (
    .clk       (clk),
    .clk_reset (clk_reset),
    .clear     (counter_clear[3]),
    .step      (p1_phase_drop),
    .count     (p1_phase_count)
  );

  tsu_regs_counter #(.WIDTH(32), .STEP_WIDTH(4)) u_p0_corrected (
    .clk       (clk),
    .clk_reset (clk_reset),
    .clear     (counter_clear[4]),
    .step      (p0_corrected),
    .count     (p0_corrected_count)
  );

  tsu_regs_counter #(.WIDTH(32), .STEP_WIDTH(4)) u_p0_uncorrectable (
    .clk       (clk),
    .clk_reset (clk_reset),
    .clear     (counter_clear[5]),
    .step      (p0_uncorrectable),
    .count     (p0_uncorrectable_count)
  );

  tsu_regs_counter #(.WIDTH(32), .STEP_WIDTH(4)) u_p1_corrected (
    .clk       (clk),
    .clk_reset (clk_reset),
    .clear     (counter_clear[6]),
    .step      (p1_corrected),
    .count     (p1_corrected_count)
  );

  tsu_regs_counter #(.WIDTH(32), .STEP_WIDTH(4)) u_p1_uncorrectable (
    .clk       (clk),
    .clk_reset (clk_reset),
    .clear     (counter_clear[7]),
    .step      (p1_uncorrectable),
    .count     (p1_uncorrectable_count)
  );

  // Read mux
  always_comb begin
    control_image = '0;
    control_image[0] = control_pending[0];
    control_image[4 +: HOT_TABLES] = control_pending[HOT_TABLES:1];
    control_image[8] = control_pending[HOT_TABLES+1];

    active_image = '0;
    active_image[0] = control_active[0];
    active_image[4 +: HOT_TABLES] = control_active[HOT_TABLES:1];
    active_image[8] = control_active[HOT_TABLES+1];

    inject_image = '0;
    for (int field = 0; field < 4; field++) begin
      inject_image[8 * field +: 6] = inject_position[field];
      inject_image[8 * field + 6] = inject_enable[field];
    end
  end

  always_comb begin
    case (access_address)
      WORD_CONTROL:          read_value = control_image;
      WORD_CONTROL_ACTIVE:   read_value = active_image;
      WORD_STAGE_ENTRY:      read_value = {13'd0, stage_target, 6'd0, stage_index};
      WORD_STAGE_DATA0:      read_value = stage_data[31:0];
      WORD_STAGE_DATA1:      read_value = stage_data[63:32];
      WORD_STAGE_DATA2:      read_value = stage_data[95:64];
      WORD_STAGE_DATA3:      read_value = {14'd0, stage_data[113:96]};
      WORD_STAGE_INJECT:     read_value = inject_image;
      WORD_COMMIT:           read_value = {31'd0, commit_running};
      WORD_STAGE_COUNT:      read_value = {24'd0, stage_count};
      WORD_P0_WINDOW_DROPS:  read_value = {16'd0, p0_window_count};
      WORD_P1_WINDOW_DROPS:  read_value = {16'd0, p1_window_count};
      WORD_P0_PHASE_DROPS:   read_value = {16'd0, p0_phase_count};
      WORD_P1_PHASE_DROPS:   read_value = {16'd0, p1_phase_count};
      WORD_P0_CORRECTED:     read_value = p0_corrected_count;
      WORD_P0_UNCORRECTABLE: read_value = p0_uncorrectable_count;
      WORD_P1_CORRECTED:     read_value = p1_corrected_count;
      WORD_P1_UNCORRECTABLE: read_value = p1_uncorrectable_count;
      default:               read_value = '0;
    endcase
  end

  // Response
  always_ff @(posedge clk) begin
    if (access_valid) begin
      response_data  <= access_write ? '0 : read_value;
      response_error <= access_write && write_refused;
    end
  end

  // Commit report to the hclk side
  // The report stays high from an accepted COMMIT until the commit has ended
  // and the write's acknowledge has been released, and through any clk reset.
  // The hclk side therefore cannot see it fall before it has set its running
  // bit, nor before it has seen the reset that cut the commit.
  always_ff @(posedge clk) begin
    if (clk_reset)
      commit_answer <= 1'b0;
    else if (access_valid)
      commit_answer <= commit;
  end

  always_ff @(posedge clk) begin
    if (clk_reset)
      commit_report <= 1'b1;
    else
      commit_report <= commit || commit_running || (commit_answer && access_busy);
  end

endmodule
