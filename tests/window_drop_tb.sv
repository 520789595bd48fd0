// Window-drop counters of both pipes taken to their top through the ports of tsu,
// or of the two-table derivative tsu_h2 with WINDOW_DROP_H2 defined

`timescale 1ps / 1ps

module window_drop_tb;

`ifdef WINDOW_DROP_H2
  // tsu_h2 carries the metal change's RTL, so a lookup to a table that is
  // not live answers with its error bit high.
  localparam int HOT_TABLES     = 2;
  localparam bit NOT_LIVE_ERROR = 1'b1;
`else
  localparam int HOT_TABLES     = 4;
  localparam bit NOT_LIVE_ERROR = 1'b0;
`endif
  localparam int HCLK_HALF  = 1000;
  localparam int CLK_PS     = 690;

  localparam logic [11:0] STATUS           = 12'h000;
  localparam logic [11:0] STAGE_PUSH       = 12'h038;
  localparam logic [11:0] COMMIT           = 12'h040;
  localparam logic [11:0] P0_WINDOW_DROPS  = 12'h050;
  localparam logic [11:0] P1_WINDOW_DROPS  = 12'h054;
  localparam logic [11:0] P0_PHASE_DROPS   = 12'h058;
  localparam logic [11:0] P1_PHASE_DROPS   = 12'h05C;
  localparam logic [11:0] P0_CORRECTED     = 12'h060;
  localparam logic [11:0] P0_UNCORRECTABLE = 12'h064;
  localparam logic [11:0] P1_CORRECTED     = 12'h068;
  localparam logic [11:0] P1_UNCORRECTABLE = 12'h06C;

  localparam int TOP        = 16'hFFFF;
  localparam int MAX_SLOTS  = 128;
  localparam int PER_SLOT   = HOT_TABLES + 1;
  localparam int EDGE_SLOTS = 3;

  // Clocks
  // hclk is offset by 137 ps so that no edge of it meets an edge of clk.
  logic clk  = 1'b0;
  logic hclk = 1'b0;

  initial begin
    #1;
    forever begin
      #(CLK_PS / 2) clk = 1'b1;
      #(CLK_PS - CLK_PS / 2) clk = 1'b0;
    end
  end

  initial begin
    #137;
    forever #(HCLK_HALF) hclk = !hclk;
  end

  int cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // Ports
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
  logic                      ahb_hready;

  logic                      scan_en = 1'b0;
  logic [15:0]               scan_in = '0;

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

  assign ahb_hready = ahb_hreadyout !== 1'b0;

  // No parameter is given, so that the routed netlist stands in the same place.
`ifdef WINDOW_DROP_H2
  tsu_h2 dut (.*);
`else
  tsu dut (.*);
`endif

`ifdef WINDOW_DROP_SUM11_STUCK
  // The sign-off's surviving mutant of tsu_h2: bit 11 of pipe 0's window-drop
  // adder stuck at 0, which only a count past 2,047 can show.
  initial force dut.u_tsu.u_control.u_regs.u_p0_window_drops.sum[11] = 1'b0;
`endif

  // Errors of the window handshake and of the results are counted apart,
  // because they belong to checks that are closed at the end of the run.
  int error_count   = 0;
  int window_errors = 0;
  int result_errors = 0;
  int errors_shown  = 0;

  function automatic void show_error(input string message);
    errors_shown++;
    if (errors_shown <= 40)
      $display("ERROR at clk cycle %0d: %s", cycle, message);
  endfunction

  function automatic void report_error(input string message);
    error_count++;
    show_error(message);
  endfunction

  // Traffic source
  // A fixed xorshift keeps the lookup pattern the same in every simulator.
  logic [31:0] random_state = 32'h1F2E_3D4C;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // Expected counters, saturating as the design's
  int exp_window [2] = '{0, 0};
  int exp_phase  [2] = '{0, 0};
  longint presented_in_window [2] = '{0, 0};
  longint misphase_in_window [2]  = '{0, 0};

  function automatic void count_up(inout int counter, input int amount);
    counter = (counter + amount > TOP) ? TOP : counter + amount;
  endfunction

  // Pipes
  // A commit goes through three phases at the pipes. For EDGE_SLOTS cycles
  // after commit_valid rises both pipes present lookups with their readies
  // low, then both readies rise together, which opens the window in that
  // cycle (G). In each window slot a pipe presents the number of lookups that
  // its window_plan gives. For EDGE_SLOTS cycles after the window both pipes
  // present lookups again. Lookups outside windows are served, and cold ones
  // in the wrong phase there are phase drops.
  typedef enum {IDLE, BEFORE, WINDOW, AFTER, DRAIN} pipe_state_t;

  pipe_state_t pipe_state = IDLE;
  int          window_plan [2][$];
  int          window_slots;
  int          window_start;
  int          state_cycles;
  int          windows_closed = 0;
  bit          checking = 1'b0;

  longint served_lookups  = 0;
  longint dropped_lookups = 0;

  logic [HOT_TABLES-1:0] exp_hot  [2][16];
  logic                  exp_cold [2][16];

  initial
    for (int p = 0; p < 2; p++)
      for (int slot = 0; slot < 16; slot++) begin
        exp_hot[p][slot]  = '0;
        exp_cold[p][slot] = 1'b0;
      end

  function automatic void window_error(input string message);
    window_errors++;
    show_error(message);
  endfunction

  function automatic void result_error(input string message);
    result_errors++;
    show_error(message);
  endfunction

  // Results of the lookups presented seven cycles earlier; a dropped lookup
  // must leave its slot empty. No table is live, so data are zero, and the
  // error bits are zero or, where a not-live table answers with error high,
  // equal to the valid bits.
  function automatic void check_results();
    int                    slot = cycle % 16;
    logic [HOT_TABLES-1:0] hot_valid [2];
    logic                  cold_valid [2];
    logic                  results_zero [2];

    hot_valid[0]    = p0_rsp_hot_valid;
    hot_valid[1]    = p1_rsp_hot_valid;
    cold_valid[0]   = p0_rsp_cold_valid;
    cold_valid[1]   = p1_rsp_cold_valid;
    results_zero[0] = p0_rsp_hot_data === '0
                      && p0_rsp_hot_error === (NOT_LIVE_ERROR ? p0_rsp_hot_valid : '0)
                      && p0_rsp_cold_data === '0
                      && p0_rsp_cold_error === (NOT_LIVE_ERROR ? p0_rsp_cold_valid : 1'b0);
    results_zero[1] = p1_rsp_hot_data === '0
                      && p1_rsp_hot_error === (NOT_LIVE_ERROR ? p1_rsp_hot_valid : '0)
                      && p1_rsp_cold_data === '0
                      && p1_rsp_cold_error === (NOT_LIVE_ERROR ? p1_rsp_cold_valid : 1'b0);
    for (int p = 0; p < 2; p++) begin
      if (hot_valid[p] !== exp_hot[p][slot] || cold_valid[p] !== exp_cold[p][slot])
        result_error($sformatf("pipe %0d results hot %b cold %b, expected hot %b cold %b", p, hot_valid[p],
                               cold_valid[p], exp_hot[p][slot], exp_cold[p][slot]));
      if (!results_zero[p])
        result_error($sformatf("pipe %0d result data not zero or error not as expected", p));
      exp_hot[p][slot]  = '0;
      exp_cold[p][slot] = 1'b0;
    end
  endfunction

  // count lookups of one pipe: 0 to 4 hot ones, then the cold one
  function automatic void present(input int p, input int count, input bit in_window);
    logic [HOT_TABLES-1:0]   hot_valid;
    logic [8*HOT_TABLES-1:0] hot_index;
    logic                    cold_valid;
    logic [9:0]              cold_index;
    logic                    in_phase;
    int                      slot = (cycle + 7) % 16;

    hot_valid  = HOT_TABLES'((1 << (count > HOT_TABLES ? HOT_TABLES : count)) - 1);
    cold_valid = count > HOT_TABLES;
    hot_index  = {next_random(), next_random()};
    cold_index = 10'(next_random());
    in_phase   = cold_phase == 1'(p);

    if (in_window) begin
      count_up(exp_window[p], count);
      presented_in_window[p] += count;
      misphase_in_window[p] += cold_valid && !in_phase;
      dropped_lookups += count;
    end
    else begin
      exp_hot[p][slot]  = hot_valid;
      exp_cold[p][slot] = cold_valid && in_phase;
      served_lookups += $countones(hot_valid) + (cold_valid && in_phase);
      if (cold_valid && !in_phase) begin
        count_up(exp_phase[p], 1);
        dropped_lookups++;
      end
    end

    if (p == 0) begin
      p0_req_hot_valid  = hot_valid;
      p0_req_hot_index  = hot_index;
      p0_req_cold_valid = cold_valid;
      p0_req_cold_index = cold_index;
    end
    else begin
      p1_req_hot_valid  = hot_valid;
      p1_req_hot_index  = hot_index;
      p1_req_cold_valid = cold_valid;
      p1_req_cold_index = cold_index;
    end
  endfunction

  function automatic void present_nothing();
    p0_req_hot_valid  = '0;
    p0_req_cold_valid = 1'b0;
    p1_req_hot_valid  = '0;
    p1_req_cold_valid = 1'b0;
  endfunction

  // Outputs are read and inputs driven at the falling edge, so what is seen
  // there is the cycle that the next rising edge ends.
  always @(negedge clk) begin
    if (checking) begin
      if (lookup_ready !== 1'b1)
        report_error($sformatf("lookup_ready is %b with no reset", lookup_ready));
      check_results();

      if (pipe_state == WINDOW || pipe_state == AFTER) begin
        if (cycle > window_start && commit_valid !== 1'b0)
          window_error($sformatf("commit_valid is %b after the handshake in cycle %0d", commit_valid, window_start));
        if (commit_done !== (cycle == window_start + (window_slots == 1 ? 1 : window_slots - 1)))
          window_error($sformatf("commit_done is %b in cycle G+%0d of a %0d-slot window", commit_done,
                                 cycle - window_start, window_slots));
      end
      else if (commit_done !== 1'b0)
        window_error($sformatf("commit_done is %b outside a window", commit_done));

      present_nothing();
      commit_ready_p0 = 1'b0;
      commit_ready_p1 = 1'b0;
      state_cycles++;
      case (pipe_state)
        IDLE:
          if (commit_valid === 1'b1) begin
            if (commit_slots !== 8'(window_plan[0].size()))
              window_error($sformatf("commit_slots is %0d with %0d entries staged", commit_slots,
                                     window_plan[0].size()));
            window_slots = window_plan[0].size();
            pipe_state   = BEFORE;
            state_cycles = 0;
          end
          else if (commit_valid !== 1'b0)
            window_error($sformatf("commit_valid is %b", commit_valid));
        BEFORE:
          if (commit_valid !== 1'b1)
            window_error("commit_valid fell before the handshake");
          else if (state_cycles <= EDGE_SLOTS) begin
            present(0, next_random() % (PER_SLOT + 1), 1'b0);
            present(1, next_random() % (PER_SLOT + 1), 1'b0);
          end
          else begin
            commit_ready_p0 = 1'b1;
            commit_ready_p1 = 1'b1;
            window_start    = cycle;
            pipe_state      = WINDOW;
            state_cycles    = 0;
          end
        default: ;
      endcase

      if (pipe_state == WINDOW) begin
        if (cycle - window_start < window_slots) begin
          present(0, window_plan[0][cycle - window_start], 1'b1);
          present(1, window_plan[1][cycle - window_start], 1'b1);
        end
        else begin
          pipe_state   = AFTER;
          state_cycles = 0;
        end
      end

      if (pipe_state == AFTER) begin
        if (state_cycles < EDGE_SLOTS) begin
          present(0, next_random() % (PER_SLOT + 1), 1'b0);
          present(1, next_random() % (PER_SLOT + 1), 1'b0);
        end
        else begin
          pipe_state   = DRAIN;
          state_cycles = 0;
        end
      end

      // results out, and the counters' own pipeline, before a read
      if (pipe_state == DRAIN && state_cycles >= 12) begin
        pipe_state = IDLE;
        windows_closed++;
      end
    end
  end

  // AHB master
  // One transfer at a time, each address phase one hclk cycle after the data
  // phase before it has ended
  task automatic ahb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error);
    @(negedge hclk);
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr  = address;
    ahb_hwrite = write;
    @(negedge hclk);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    while (ahb_hreadyout !== 1'b1)
      @(negedge hclk);
    rdata = ahb_hrdata;
    error = ahb_hresp;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] value, input string what);
    logic [31:0] rdata;
    logic        error;
    ahb_access(1'b1, address, value, rdata, error);
    if (error !== 1'b0)
      report_error($sformatf("write of 0x%08h to %s ended %s", value, what, error === 1'b1 ? "ERROR" : "unknown"));
  endtask

  task automatic reg_read(input logic [11:0] address, input string what, output logic [31:0] value);
    logic error;
    ahb_access(1'b0, address, '0, value, error);
    if (error !== 1'b0)
      report_error($sformatf("read of %s ended %s", what, error === 1'b1 ? "ERROR" : "unknown"));
  endtask

  task automatic reg_check(input logic [11:0] address, input string what, input logic [31:0] expected,
                           output logic [31:0] value);
    reg_read(address, what, value);
    if (value !== expected)
      report_error($sformatf("%s reads 0x%08h, expected 0x%08h", what, value, expected));
  endtask

  // last values read, for the check summaries
  logic [31:0] read_window [2];
  logic [31:0] read_phase  [2];
  int          counter_reads = 0;

  task automatic check_counters();
    reg_check(P0_WINDOW_DROPS, "P0_WINDOW_DROPS", exp_window[0], read_window[0]);
    reg_check(P1_WINDOW_DROPS, "P1_WINDOW_DROPS", exp_window[1], read_window[1]);
    reg_check(P0_PHASE_DROPS, "P0_PHASE_DROPS", exp_phase[0], read_phase[0]);
    reg_check(P1_PHASE_DROPS, "P1_PHASE_DROPS", exp_phase[1], read_phase[1]);
    counter_reads++;
  endtask

  // Commit
  // drops[p] lookups of pipe p in a window of slots slots, five to a slot
  // from the first, so that any remainder lands in the last slot. A pipe
  // given RANDOM presents 0 to 5 lookups in each slot.
  localparam int RANDOM = -1;

  task automatic commit_window(input int slots, input int drops [2]);
    int closed = windows_closed;

    for (int p = 0; p < 2; p++) begin
      int remaining;
      remaining = drops[p];
      window_plan[p] = {};
      for (int slot = 0; slot < slots; slot++) begin
        if (drops[p] == RANDOM)
          window_plan[p].push_back(next_random() % (PER_SLOT + 1));
        else begin
          window_plan[p].push_back(remaining > PER_SLOT ? PER_SLOT : remaining);
          remaining -= window_plan[p][$];
        end
      end
      if (drops[p] != RANDOM && remaining != 0)
        report_error($sformatf("bench: %0d drops do not fit %0d slots", drops[p], slots));
    end

    repeat (slots)
      reg_write(STAGE_PUSH, '0, "STAGE_PUSH");
    reg_write(COMMIT, 32'd1, "COMMIT");
    while (windows_closed == closed)
      @(posedge clk);
    check_counters();
  endtask

  // Named checks
  string check_name;
  int    check_errors_at;
  int    checks_failed = 0;

  task automatic check_begin(input string name);
    check_name      = name;
    check_errors_at = error_count;
  endtask

  task automatic check_close(input string name, input int errors, input string detail);
    if (errors == 0)
      $display("PASS check %s (%s)", name, detail);
    else begin
      checks_failed++;
      $display("FAIL check %s: %0d errors (%s)", name, errors, detail);
    end
  endtask

  task automatic check_end(input string detail);
    check_close(check_name, error_count - check_errors_at, detail);
  endtask

  // Start
  task automatic start_up();
    logic [31:0] value;
    int          polls = 0;
    fork
      begin
        repeat (4) @(posedge hclk);
        @(negedge hclk) hresetn = 1'b1;
      end
      begin
        repeat (12) @(posedge clk);
        @(negedge clk) rst_n = 1'b1;
      end
    join
    wait (lookup_ready === 1'b1);
    do begin
      reg_read(STATUS, "STATUS", value);
      polls++;
    end while (value[0] !== 1'b0 && polls < 100);
    if (value[0] !== 1'b0)
      report_error($sformatf("STATUS still reads 0x%08h after %0d polls", value, polls));
    reg_write(STATUS, 32'h6, "STATUS");
    @(negedge clk);
    checking = 1'b1;
  endtask

  // Watchdog
  initial begin
    #(600_000_000);
    $display("ERROR watchdog: the run did not end in 600 us");
    $display("WINDOW_DROPS FAIL");
    $fatal(1, "watchdog");
  end

  // Run
  int full_window = MAX_SLOTS * PER_SLOT;
  int near_top    = TOP - 3;
  int windows     = 0;
  int top_windows;
  int top_cycle;

  initial begin
    start_up();

    check_begin("start");
    check_counters();
    check_end("four drop counters read 0 after reset");

    // Full windows, then one that stops three counts short of the top, with
    // every value read back. Pipe 1 drops a random number in each slot.
    check_begin("climb");
    while (exp_window[0] < near_top) begin
      int drops;
      drops = near_top - exp_window[0];
      if (drops > full_window)
        drops = full_window;
      commit_window((drops + PER_SLOT - 1) / PER_SLOT, '{drops, RANDOM});
      windows++;
    end
    check_end($sformatf("%0d windows, P0_WINDOW_DROPS reads 0x%04h, P1_WINDOW_DROPS 0x%04h, phase drops %0d and %0d",
                        windows, read_window[0], read_window[1], read_phase[0], read_phase[1]));

    // Five drops in a one-slot window take 0xfffc past the top.
    check_begin("top");
    if (exp_window[0] != near_top)
      report_error($sformatf("bench: pipe 0 starts the top window at 0x%04h", exp_window[0]));
    commit_window(1, '{PER_SLOT, RANDOM});
    windows++;
    top_cycle = cycle;
    if (exp_window[0] != TOP)
      report_error("bench: pipe 0 did not reach the top");
    check_end($sformatf("0x%04h and %0d drops in one slot read 0x%04h, clk cycle %0d, %0d ns", near_top, PER_SLOT,
                        read_window[0], top_cycle, $time / 1000));

    // Pipe 1 lands exactly on the top, while pipe 0 drops five in every slot
    // and must stay there.
    check_begin("second_top");
    top_windows = windows;
    while (exp_window[1] < TOP) begin
      int drops;
      int slots;
      drops = TOP - exp_window[1];
      if (drops > full_window)
        drops = full_window;
      slots = (drops + PER_SLOT - 1) / PER_SLOT;
      commit_window(slots, '{slots * PER_SLOT, drops});
      windows++;
    end
    check_end($sformatf("%0d windows, P1_WINDOW_DROPS reads 0x%04h, P0_WINDOW_DROPS 0x%04h, clk cycle %0d",
                        windows - top_windows, read_window[1], read_window[0], cycle));

    check_begin("past_top");
    repeat (2) begin
      commit_window(MAX_SLOTS, '{full_window, full_window});
      windows++;
    end
    check_end($sformatf("%0d more lookups of each pipe dropped, P0_WINDOW_DROPS reads 0x%04h, P1_WINDOW_DROPS 0x%04h",
                        2 * full_window, read_window[0], read_window[1]));

    // A write clears its own counter alone.
    check_begin("clear");
    reg_write(P0_WINDOW_DROPS, '0, "P0_WINDOW_DROPS");
    exp_window[0] = 0;
    check_counters();
    commit_window(16, '{16 * PER_SLOT - 3, RANDOM});  // 77 drops with four tables, 45 with two
    windows++;
    check_end($sformatf("P0_WINDOW_DROPS reads %0d after its clear and one window, P1_WINDOW_DROPS 0x%04h",
                        read_window[0], read_window[1]));

    check_begin("error_counters");
    begin
      logic [31:0] value;
      reg_check(P0_CORRECTED, "P0_CORRECTED", '0, value);
      reg_check(P0_UNCORRECTABLE, "P0_UNCORRECTABLE", '0, value);
      reg_check(P1_CORRECTED, "P1_CORRECTED", '0, value);
      reg_check(P1_UNCORRECTABLE, "P1_UNCORRECTABLE", '0, value);
    end
    check_end("ECC is off, so nothing is counted");

    checking = 1'b0;
    check_close("windows", window_errors, $sformatf("%0d windows, commit_slots and commit_done as staged", windows));
    check_close("results", result_errors,
                $sformatf("%0d lookups served, %0d dropped, %0d and %0d in window slots (%0d and %0d cold in the wrong phase)",
                          served_lookups, dropped_lookups, presented_in_window[0], presented_in_window[1],
                          misphase_in_window[0], misphase_in_window[1]));

    $display("window_drops: %0d counter reads, %0d clk cycles, %0d ns simulated", counter_reads, cycle, $time / 1000);
    if (checks_failed == 0 && error_count + window_errors + result_errors == 0) begin
      $display("WINDOW_DROPS PASS");
      $finish;
    end
    else begin
      $display("WINDOW_DROPS FAIL, %0d checks failed", checks_failed);
      $fatal(1, "window drop checks failed");
    end
  end

endmodule
