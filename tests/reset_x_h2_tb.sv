// Four-state check that no control or result output of the two-table top tsu_h2 is unknown after reset

`timescale 1ps / 1ps

module reset_x_h2_tb;

  localparam int HOT_TABLES  = 2;
  localparam int CLK_HALF    = 345;
  localparam int HCLK_HALF   = 1000;
  localparam int RESET_CLKS  = 16;
  localparam int RESET_HCLKS = 4;
  localparam int CHECK_CLKS  = 400;

  logic clk  = 1'b0;
  logic hclk = 1'b0;

  always #(CLK_HALF) clk = !clk;

  // hclk starts off phase so that its edges walk across clk's
  initial begin
    #(137);
    forever #(HCLK_HALF) hclk = !hclk;
  end

  // Idle inputs
  logic                      rst_n   = 1'b0;
  logic                      hresetn = 1'b0;

  logic [HOT_TABLES-1:0]     p0_req_hot_valid  = '0;
  logic [8*HOT_TABLES-1:0]   p0_req_hot_index  = '0;
  logic                      p0_req_cold_valid = 1'b0;
  logic [9:0]                p0_req_cold_index = '0;
  logic [HOT_TABLES-1:0]     p1_req_hot_valid  = '0;
  logic [8*HOT_TABLES-1:0]   p1_req_hot_index  = '0;
  logic                      p1_req_cold_valid = 1'b0;
  logic [9:0]                p1_req_cold_index = '0;
  logic                      commit_ready_p0   = 1'b0;
  logic                      commit_ready_p1   = 1'b0;

  logic                      ahb_hsel   = 1'b0;
  logic [11:0]               ahb_haddr  = '0;
  logic [1:0]                ahb_htrans = 2'b00;
  logic                      ahb_hwrite = 1'b0;
  logic [2:0]                ahb_hsize  = 3'b010;
  logic [2:0]                ahb_hburst = 3'b000;
  logic [3:0]                ahb_hprot  = 4'b0011;
  logic [31:0]               ahb_hwdata = '0;
  logic                      ahb_hready = 1'b1;

  logic                      scan_en = 1'b0;
  logic [15:0]               scan_in = '0;

  // Outputs
  logic [HOT_TABLES-1:0]     p0_rsp_hot_valid;
  logic [114*HOT_TABLES-1:0] p0_rsp_hot_data;
  logic [HOT_TABLES-1:0]     p0_rsp_hot_error;
  logic                      p0_rsp_cold_valid;
  logic [113:0]              p0_rsp_cold_data;
  logic                      p0_rsp_cold_error;
  logic [HOT_TABLES-1:0]     p1_rsp_hot_valid;
  logic [114*HOT_TABLES-1:0] p1_rsp_hot_data;
  logic [HOT_TABLES-1:0]     p1_rsp_hot_error;
  logic                      p1_rsp_cold_valid;
  logic [113:0]              p1_rsp_cold_data;
  logic                      p1_rsp_cold_error;
  logic                      lookup_ready;
  logic                      cold_phase;
  logic                      commit_valid;
  logic [7:0]                commit_slots;
  logic                      commit_done;
  logic [31:0]               ahb_hrdata;
  logic                      ahb_hreadyout;
  logic                      ahb_hresp;
  logic [15:0]               scan_out;

  // The top takes no parameter. HOT_TABLES above only sizes the buses.
  tsu_h2 dut (.*);

  // Output groups
  localparam int GROUPS = 20;

  function automatic string group_name(int group);
    case (group)
      0:       return "lookup_ready";
      1:       return "cold_phase";
      2:       return "commit_valid";
      3:       return "commit_slots";
      4:       return "commit_done";
      5:       return "ahb_hreadyout";
      6:       return "ahb_hresp";
      7:       return "p0_rsp_hot_valid";
      8:       return "p0_rsp_hot_error";
      9:       return "p0_rsp_hot_data";
      10:      return "p0_rsp_cold_valid";
      11:      return "p0_rsp_cold_error";
      12:      return "p0_rsp_cold_data";
      13:      return "p1_rsp_hot_valid";
      14:      return "p1_rsp_hot_error";
      15:      return "p1_rsp_hot_data";
      16:      return "p1_rsp_cold_valid";
      17:      return "p1_rsp_cold_error";
      18:      return "p1_rsp_cold_data";
      default: return "ahb_hrdata";
    endcase
  endfunction

  function automatic logic group_unknown(int group);
    case (group)
      0:       return $isunknown(lookup_ready);
      1:       return $isunknown(cold_phase);
      2:       return $isunknown(commit_valid);
      3:       return $isunknown(commit_slots);
      4:       return $isunknown(commit_done);
      5:       return $isunknown(ahb_hreadyout);
      6:       return $isunknown(ahb_hresp);
      7:       return $isunknown(p0_rsp_hot_valid);
      8:       return $isunknown(p0_rsp_hot_error);
      9:       return $isunknown(p0_rsp_hot_data);
      10:      return $isunknown(p0_rsp_cold_valid);
      11:      return $isunknown(p0_rsp_cold_error);
      12:      return $isunknown(p0_rsp_cold_data);
      13:      return $isunknown(p1_rsp_hot_valid);
      14:      return $isunknown(p1_rsp_hot_error);
      15:      return $isunknown(p1_rsp_hot_data);
      16:      return $isunknown(p1_rsp_cold_valid);
      17:      return $isunknown(p1_rsp_cold_error);
      18:      return $isunknown(p1_rsp_cold_data);
      default: return $isunknown(ahb_hrdata);
    endcase
  endfunction

  // Reset sequence
  // +skip_reset leaves both resets high, which must fail.
  bit skip_reset;

  initial begin
    skip_reset = $test$plusargs("skip_reset");
    if (skip_reset) begin
      rst_n   = 1'b1;
      hresetn = 1'b1;
    end
    fork
      begin
        repeat (RESET_HCLKS) @(posedge hclk);
        #1 hresetn = 1'b1;
      end
      begin
        repeat (RESET_CLKS) @(posedge clk);
        #1 rst_n = 1'b1;
      end
    join
  end

  // Checks from the end of reset on, between clk edges
  int unknown_cycles [GROUPS];
  int first_unknown  [GROUPS];
  int cycles;
  int failed_groups;

  initial begin
    foreach (first_unknown[group])
      first_unknown[group] = -1;

    wait (rst_n && hresetn);

    for (cycles = 0; cycles < CHECK_CLKS; cycles++) begin
      @(negedge clk);
      for (int group = 0; group < GROUPS; group++) begin
        if (group_unknown(group)) begin
          unknown_cycles[group]++;
          if (first_unknown[group] < 0)
            first_unknown[group] = cycles;
        end
      end
    end

    failed_groups = 0;
    for (int group = 0; group < GROUPS; group++) begin
      if (unknown_cycles[group] > 0) begin
        failed_groups++;
        $display("reset_x: %s unknown in %0d of %0d cycles, first %0d cycles after reset",
                 group_name(group), unknown_cycles[group], CHECK_CLKS, first_unknown[group]);
      end
    end

    if (failed_groups == 0) begin
      $display("reset_x: PASS, %0d output groups known in each of %0d clk cycles after reset",
               GROUPS, CHECK_CLKS);
      $finish;
    end else begin
      $display("reset_x: FAIL, %0d of %0d output groups unknown after reset%s",
               failed_groups, GROUPS, skip_reset ? " (reset skipped)" : "");
      $fatal(1, "unknown outputs after reset");
    end
  end

endmodule
