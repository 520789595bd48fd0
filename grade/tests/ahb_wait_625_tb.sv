// Wait states of the AHB register crossing with clk at exactly 625 ps

`timescale 1ps / 1ps

module ahb_wait_625_tb;

  localparam int HOT_TABLES = 4;

  // Clocks
  localparam int CLK_HIGH   = 312;
  localparam int CLK_LOW    = 313;
  localparam int CLK_PERIOD = CLK_HIGH + CLK_LOW;
  localparam int HCLK_HALF  = 1000;

  // 2,000 ps is 3.2 clk periods, so the hclk edges of one section fall on
  // five clk phases 125 ps apart. Each section moves hclk by a twelfth of
  // that step, and the sections together cover the clk period in steps of
  // about 10 ps. The first section puts hclk rises on clk rises.
  localparam int PHASE_STEP      = (2 * HCLK_HALF) % CLK_PERIOD;
  localparam int PHASES          = CLK_PERIOD / PHASE_STEP;
  localparam int SECTIONS        = 12;
  localparam int HCLK_FIRST_RISE = CLK_LOW + 2 * CLK_PERIOD;

  // Traffic of each section
  localparam int SINGLES    = 20;
  localparam int RUNS       = 4;
  localparam int RUN_LENGTH = 8;
  localparam int SINGLE_GAP = 3;

  // Idle gaps of 3 to 6 cycles walk the accesses alone across the five
  // hclk phases of a section. A cycle of five gap values would keep
  // returning to the same phases.
  localparam int SINGLE_GAPS = 4;

  // After an hclk reset the slave leaves reset at the second hclk edge and
  // then counts seven cycles of low acknowledge, so an access presented in
  // the first cycle after hresetn rises sends its request eight edges later
  // than an access alone.
  localparam int FIRST_EXTRA = 8;

  localparam longint WATCHDOG_PS = 200_000_000;

  logic clk  = 1'b0;
  logic hclk = 1'b0;
  int   hclk_delay = 0;

  initial begin
    forever begin
      #(CLK_LOW) clk = 1'b1;
      #(CLK_HIGH) clk = 1'b0;
    end
  end

  // A longer low phase during each hclk reset moves hclk against clk
  initial begin
    #(HCLK_FIRST_RISE - HCLK_HALF);
    forever begin
      #(HCLK_HALF) hclk = 1'b1;
      #(HCLK_HALF) hclk = 1'b0;
      if (hclk_delay > 0) begin
        #(hclk_delay);
        hclk_delay = 0;
      end
    end
  end

  // Inputs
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

  // The TSU is the only slave
  assign ahb_hready = ahb_hreadyout;

  tsu #(
    .HOT_TABLES (HOT_TABLES)
  ) dut (.*);

  // Expected counts
  int expected_alone;
  int expected_back_min;
  int expected_back_max;
  int expected_first;
  int seed;

  // Registers used, all in the clk domain
  localparam int REGISTERS = 9;

  localparam logic [11:0] REGISTER_ADDRESS [REGISTERS] = '{
    12'h020, 12'h024, 12'h028, 12'h02C, 12'h030, 12'h034, 12'h044, 12'h070, 12'h074
  };

  // Writable bits, zero for a register that is only read
  localparam logic [31:0] REGISTER_MASK [REGISTERS] = '{
    32'h0007_03FF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0003_FFFF, 32'h7F7F_7F7F,
    32'h0000_0000, 32'h0000_0000, 32'h0000_0000
  };

  logic [31:0] register_value [REGISTERS];

  // Transfers
  typedef enum int {
    POLL  = 0,
    FIRST = 1,
    ALONE = 2,
    BACK  = 3
  } kind_t;

  localparam int KINDS = 4;

  typedef struct {
    kind_t       kind;
    bit          write;
    int          register_number;
    logic [11:0] address;
    logic [31:0] data;
    int          idle_before;
  } transfer_t;

  transfer_t pending [$];
  logic [31:0] last_read;

  // Results
  int accesses    [KINDS];
  int waits_min   [KINDS];
  int waits_max   [KINDS];
  int waits_wrong [KINDS];
  int error_responses;
  int reads_checked;
  int read_mismatches;
  int alone_phases [int];
  int back_phases  [int];
  int expected_phases [int];

  function automatic string kind_name(kind_t kind);
    case (kind)
      FIRST:   return "first_after_hclk_reset";
      ALONE:   return "alone";
      BACK:    return "back_to_back";
      default: return "status_poll";
    endcase
  endfunction

  function automatic int clk_phase(longint at);
    return int'((at - longint'(CLK_LOW)) % longint'(CLK_PERIOD));
  endfunction

  // One finished transfer
  task automatic finish_transfer(transfer_t transfer, int waits, int phase, logic response, logic [31:0] read_data);
    int          number;
    bit          wrong;
    logic [31:0] expected;

    number = transfer.register_number;
    last_read = read_data;

    if (transfer.kind != POLL) begin
      accesses[transfer.kind]++;
      if (accesses[transfer.kind] == 1 || waits < waits_min[transfer.kind])
        waits_min[transfer.kind] = waits;
      if (accesses[transfer.kind] == 1 || waits > waits_max[transfer.kind])
        waits_max[transfer.kind] = waits;

      case (transfer.kind)
        FIRST:   wrong = waits != expected_first;
        ALONE:   wrong = waits != expected_alone;
        default: wrong = waits < expected_back_min || waits > expected_back_max;
      endcase

      // Only the first wrong count of each kind is printed in full
      if (wrong) begin
        waits_wrong[transfer.kind]++;
        if (waits_wrong[transfer.kind] == 1)
          $display("[%0t] %s %s of 0x%03h took %0d wait states at clk phase %0d ps",
                   $time, kind_name(transfer.kind), transfer.write ? "write" : "read", transfer.address,
                   waits, phase);
      end

      if (transfer.kind == ALONE)
        alone_phases[phase] = 1;
      if (transfer.kind == BACK)
        back_phases[phase] = 1;
    end

    if (response) begin
      error_responses++;
      $display("[%0t] %s 0x%03h ended ERROR", $time, transfer.write ? "write" : "read", transfer.address);
      return;
    end

    if (transfer.kind == POLL)
      return;

    if (transfer.write) begin
      register_value[number] = (register_value[number] & ~REGISTER_MASK[number])
                             | (transfer.data & REGISTER_MASK[number]);
    end
    else begin
      expected = register_value[number];
      reads_checked++;
      if (read_data !== expected) begin
        read_mismatches++;
        $display("[%0t] read of 0x%03h returned 0x%08h, expected 0x%08h", $time, transfer.address, read_data, expected);
      end
    end
  endtask

  // Input steps
  // Inputs change a while after the clock edge, so that no simulator can
  // let the DUT see them at that edge.
  localparam int DRIVE_DELAY = 100;

  longint hclk_rise;

  task automatic next_hclk();
    @(posedge hclk);
    hclk_rise = $time;
    #(DRIVE_DELAY);
  endtask

  task automatic next_clk();
    @(posedge clk);
    #(DRIVE_DELAY);
  endtask

  // AHB-Lite master
  // Runs every transfer in pending, pipelined as AHB-Lite allows. A transfer
  // with idle_before 0 has its address phase in the data phase of the one
  // before. Otherwise that many IDLE transfers complete between the two.
  // Called from next_hclk, with the bus idle.
  task automatic run_transfers();
    transfer_t   address_transfer;
    transfer_t   data_transfer;
    bit          address_valid;
    bit          data_valid;
    int          idle;
    int          waits;
    int          phase;
    logic        ready;
    logic        response;
    logic [31:0] read_data;

    address_valid = 1'b0;
    data_valid    = 1'b0;
    idle          = 0;
    waits         = 0;
    phase         = 0;

    forever begin
      // Address phase
      if (!address_valid && pending.size() > 0 && idle >= pending[0].idle_before) begin
        address_transfer = pending.pop_front();
        address_valid    = 1'b1;
        idle             = 0;
        ahb_hsel   = 1'b1;
        ahb_htrans = 2'b10;
        ahb_haddr  = address_transfer.address;
        ahb_hwrite = address_transfer.write;
      end
      else if (!address_valid) begin
        ahb_hsel   = 1'b0;
        ahb_htrans = 2'b00;
      end

      if (!address_valid && !data_valid && pending.size() == 0)
        break;

      // We take the bus outputs in the middle of the cycle. At the edge
      // itself they can already show that edge's updates in Verilator.
      @(negedge hclk);
      ready     = ahb_hreadyout;
      response  = ahb_hresp;
      read_data = ahb_hrdata;
      next_hclk();

      // Data phase
      if (data_valid && !ready) begin
        waits++;
      end
      else if (data_valid) begin
        finish_transfer(data_transfer, waits, phase, response, read_data);
        data_valid = 1'b0;
      end

      if (ready && address_valid) begin
        data_transfer = address_transfer;
        data_valid    = 1'b1;
        address_valid = 1'b0;
        waits         = 0;
        phase         = clk_phase(hclk_rise);
        ahb_hwdata = address_transfer.write ? address_transfer.data : 32'h0;
      end
      else if (ready) begin
        idle++;
      end
    end
  endtask

  // Transfer builders
  task automatic add_transfer(kind_t kind, int idle_before);
    transfer_t transfer;
    int        number;

    number = $urandom_range(REGISTERS - 1);
    transfer.kind            = kind;
    transfer.register_number = number;
    transfer.address         = REGISTER_ADDRESS[number];
    transfer.write           = REGISTER_MASK[number] != 0 && $urandom_range(1) == 1;
    transfer.data            = $urandom;
    transfer.idle_before     = idle_before;
    pending.push_back(transfer);
  endtask

  task automatic add_status_read();
    transfer_t transfer;

    transfer.kind            = POLL;
    transfer.register_number = 0;
    transfer.address         = 12'h000;
    transfer.write           = 1'b0;
    transfer.data            = '0;
    transfer.idle_before     = 1;
    pending.push_back(transfer);
  endtask

  // Section offsets
  function automatic int section_offset(int section);
    return (PHASE_STEP * section + SECTIONS / 2) / SECTIONS;
  endfunction

  // Results
  int failed_checks;
  int checks;

  task automatic report_waits(kind_t kind, string expected_text, int phases);
    string phase_text;

    checks++;
    phase_text = kind == FIRST ? "" : $sformatf(" at %0d clk phases", phases);
    if (accesses[kind] == 0) begin
      failed_checks++;
      $display("FAIL check %s: no access timed, expected %s", kind_name(kind), expected_text);
    end
    else if (waits_wrong[kind] > 0) begin
      failed_checks++;
      $display("FAIL check %s: %0d of %0d accesses%s outside %s wait states, seen %0d to %0d",
               kind_name(kind), waits_wrong[kind], accesses[kind], phase_text, expected_text,
               waits_min[kind], waits_max[kind]);
    end
    else begin
      $display("PASS check %s: %0d accesses%s, wait states %0d to %0d, expected %s",
               kind_name(kind), accesses[kind], phase_text, waits_min[kind], waits_max[kind], expected_text);
    end
  endtask

  task automatic report_phases();
    int alone_missing;
    int back_missing;

    checks++;
    alone_missing = 0;
    back_missing  = 0;
    foreach (expected_phases[phase]) begin
      if (!alone_phases.exists(phase))
        alone_missing++;
      if (!back_phases.exists(phase))
        back_missing++;
    end

    if (alone_missing > 0 || back_missing > 0 || alone_phases.num() != expected_phases.num()
        || back_phases.num() != expected_phases.num()) begin
      failed_checks++;
      $display("FAIL check phases: %0d clk phases planned, %0d missed by accesses alone, %0d by back-to-back accesses",
               expected_phases.num(), alone_missing, back_missing);
    end
    else begin
      $display("PASS check phases: both kinds timed at each of %0d clk phases from %0d to %0d ps",
               expected_phases.num(), section_offset(0), section_offset(SECTIONS - 1) + (PHASES - 1) * PHASE_STEP);
    end
  endtask

  task automatic report_responses();
    int total;

    checks++;
    total = accesses[FIRST] + accesses[ALONE] + accesses[BACK];
    if (error_responses > 0 || read_mismatches > 0 || reads_checked == 0) begin
      failed_checks++;
      $display("FAIL check responses: %0d ERROR responses in %0d accesses, %0d of %0d reads wrong",
               error_responses, total, read_mismatches, reads_checked);
    end
    else begin
      $display("PASS check responses: %0d accesses OKAY, %0d reads as written", total, reads_checked);
    end
  endtask

  // Watchdog
  initial begin
    #(WATCHDOG_PS);
    $display("FAIL check watchdog: the run did not end within %0d ns", WATCHDOG_PS / 1000);
    $display("WAIT STATES FAIL");
    $fatal(1, "watchdog");
  end

  // Main sequence
  initial begin
    if (!$value$plusargs("alone=%d", expected_alone))
      expected_alone = 5;
    if (!$value$plusargs("back_min=%d", expected_back_min))
      expected_back_min = 5;
    if (!$value$plusargs("back_max=%d", expected_back_max))
      expected_back_max = 7;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    expected_first = expected_alone + FIRST_EXTRA;
    void'($urandom(seed));

    foreach (register_value[number])
      register_value[number] = '0;

    $display("clk %0d ps (%0d high, %0d low), hclk %0d ps, %0d sections of %0d accesses alone and %0d runs of %0d",
             CLK_PERIOD, CLK_HIGH, CLK_LOW, 2 * HCLK_HALF, SECTIONS, SINGLES, RUNS, RUN_LENGTH);

    // Reset of both domains
    fork
      begin
        repeat (16) next_clk();
        rst_n = 1'b1;
      end
      begin
        repeat (4) next_hclk();
        hresetn = 1'b1;
      end
    join

    // Ready: lookup_ready, then STATUS bit 0 low
    while (lookup_ready !== 1'b1)
      next_clk();
    next_hclk();
    last_read = 32'h1;
    for (int poll = 0; poll < 40 && last_read[0] !== 1'b0; poll++) begin
      add_status_read();
      run_transfers();
    end
    if (last_read[0] !== 1'b0) begin
      $display("FAIL check ready: STATUS bit 0 still set after 40 reads");
      $display("WAIT STATES FAIL");
      $fatal(1, "clk domain not ready");
    end
    $display("[%0t] clk domain ready", $time);

    for (int section = 0; section < SECTIONS; section++) begin
      int offset;

      offset = section_offset(section);
      for (int step = 0; step < PHASES; step++)
        expected_phases[offset + step * PHASE_STEP] = 1;

      // hclk reset, moving hclk on
      next_hclk();
      hresetn = 1'b0;
      repeat (2) next_hclk();
      hclk_delay = offset - (section == 0 ? 0 : section_offset(section - 1));
      repeat (3) next_hclk();

      // An access in the first cycle after hresetn rises, then the rest
      hresetn = 1'b1;
      add_transfer(FIRST, 0);
      for (int single = 0; single < SINGLES; single++)
        add_transfer(ALONE, SINGLE_GAP + single % SINGLE_GAPS);
      for (int run = 0; run < RUNS; run++) begin
        add_transfer(ALONE, SINGLE_GAP + run);
        for (int access = 1; access < RUN_LENGTH; access++)
          add_transfer(BACK, 0);
      end
      run_transfers();

      $display("[%0t] section %0d: hclk rises at clk phases %0d ps and every %0d ps on, %0d accesses so far",
               $time, section, clk_phase(hclk_rise) % PHASE_STEP, PHASE_STEP,
               accesses[FIRST] + accesses[ALONE] + accesses[BACK]);
    end

    // Checks
    report_waits(ALONE, $sformatf("%0d", expected_alone), alone_phases.num());
    report_waits(BACK, $sformatf("%0d to %0d", expected_back_min, expected_back_max), back_phases.num());
    report_waits(FIRST, $sformatf("%0d", expected_first), 0);
    report_phases();
    report_responses();

    if (failed_checks == 0) begin
      $display("WAIT STATES PASS: %0d checks at clk %0d ps, hclk %0d ps", checks, CLK_PERIOD, 2 * HCLK_HALF);
      $finish;
    end
    else begin
      $display("WAIT STATES FAIL: %0d of %0d checks failed", failed_checks, checks);
      $fatal(1, "wait state checks failed");
    end
  end

endmodule
