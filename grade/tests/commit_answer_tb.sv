// STATUS bit 3 against the edges at which it must change, at the ports of tsu

`timescale 1ps / 1ps

module commit_answer_tb;

  localparam int HOT_TABLES = 4;
  localparam int HCLK_HALF  = 1000;

  localparam logic [11:0] STATUS      = 12'h000;
  localparam logic [11:0] STAGE_PUSH  = 12'h038;
  localparam logic [11:0] COMMIT      = 12'h040;
  localparam logic [11:0] STAGE_COUNT = 12'h044;

  localparam logic [3:0] RUNNING = 4'b1000;
  localparam logic [3:0] CUT     = 4'b0100;
  localparam logic [3:0] SEEN    = 4'b0010;

  // Clocks
  // An odd clk period alternates its half periods, so +clk_ps=625 gives
  // 312 and 313 ps and rising edges exactly 625 ps apart.
  int clk_ps         = 690;
  int hclk_offset_ps = 137;

  logic clk  = 1'b0;
  logic hclk = 1'b0;

  initial begin
    void'($value$plusargs("clk_ps=%d", clk_ps));
    void'($value$plusargs("hclk_offset_ps=%d", hclk_offset_ps));
    $display("commit_answer: clk %0d ps, hclk %0d ps from %0d ps", clk_ps, 2 * HCLK_HALF, hclk_offset_ps);
  end

  initial begin
    #1;
    forever begin
      #(clk_ps / 2) clk = 1'b1;
      #(clk_ps - clk_ps / 2) clk = 1'b0;
    end
  end

  initial begin
    #(hclk_offset_ps);
    forever #(HCLK_HALF) hclk = !hclk;
  end

  // Edge records
  // Every prediction below is made from these times, so it holds at any
  // period and phase. Two edges at the same time would leave the order of
  // the synchronizers' samples to the simulator, so they fail the run.
  longint clk_edge_time [$];
  longint hclk_edge_time [$];
  int     error_count = 0;

  always @(posedge clk) begin
    clk_edge_time.push_back($time);
    if (hclk_edge_time.size() > 0 && hclk_edge_time[$] == $time)
      coincident_edges();
  end

  always @(posedge hclk) begin
    hclk_edge_time.push_back($time);
    if (clk_edge_time.size() > 0 && clk_edge_time[$] == $time)
      coincident_edges();
  end

  function automatic void coincident_edges();
    error_count++;
    $display("ERROR clk and hclk edges coincide at %0t ps, choose another +hclk_offset_ps", $time);
  endfunction

  function automatic int clk_edge_after(longint at);
    for (int edge_index = clk_edge_time.size() - 1; edge_index >= 0; edge_index--)
      if (clk_edge_time[edge_index] <= at)
        return edge_index + 1;
    return 0;
  endfunction

  function automatic int hclk_edge_after(longint at);
    for (int edge_index = hclk_edge_time.size() - 1; edge_index >= 0; edge_index--)
      if (hclk_edge_time[edge_index] <= at)
        return edge_index + 1;
    return 0;
  endfunction

  function automatic int last_hclk_edge();
    return hclk_edge_time.size() - 1;
  endfunction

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

  // single slave, so the bus's ready is its own
  assign ahb_hready = ahb_hreadyout !== 1'b0;

  tsu #(
    .HOT_TABLES (HOT_TABLES)
  ) dut (.*);

  // Pipes
  // Both readies rise together in the ready_delay-th cycle of commit_valid
  // and fall after the handshake. hold_readies keeps a commit waiting.
  int ready_delay  = 0;
  bit hold_readies = 1'b0;
  int valid_cycles = 0;

  always @(negedge clk) begin
    if (lookup_ready !== 1'b1 || commit_valid !== 1'b1) begin
      commit_ready_p0 <= 1'b0;
      commit_ready_p1 <= 1'b0;
      valid_cycles    <= 0;
    end
    else begin
      if (!hold_readies && valid_cycles >= ready_delay) begin
        commit_ready_p0 <= 1'b1;
        commit_ready_p1 <= 1'b1;
      end
      valid_cycles <= valid_cycles + 1;
    end
  end

  // clk edges of commit_done and lookup_ready
  int   done_edge          = -1;
  int   lookup_fall_edge   = -1;
  int   lookup_rise_edge   = -1;
  logic lookup_ready_before = 1'b0;

  always @(negedge clk) begin
    if (commit_done === 1'b1)
      done_edge = clk_edge_time.size() - 1;
    if (lookup_ready_before === 1'b1 && lookup_ready === 1'b0)
      lookup_fall_edge = clk_edge_time.size() - 1;
    if (lookup_ready_before !== 1'b1 && lookup_ready === 1'b1)
      lookup_rise_edge = clk_edge_time.size() - 1;
    lookup_ready_before = lookup_ready;
  end

  // AHB master
  // Transfers go back to back, each address phase in the last cycle of the
  // data phase before it. state_edge is the hclk edge after which the slave
  // took a read's value, and ready_edge the one that raised ahb_hreadyout
  // for the last cycle of its data phase.
  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
  } transfer_t;

  typedef struct {
    logic [31:0] data;
    logic        error;
    int          state_edge;
    int          ready_edge;
  } result_t;

  task automatic bus(input transfer_t transfers [$], output result_t results [$]);
    int next      = 0;
    int presented = -1;
    int in_data   = -1;

    results = {};
    foreach (transfers[index])
      results.push_back('{data: 'x, error: 1'bx, state_edge: -1, ready_edge: -1});

    while (next < transfers.size() || presented >= 0 || in_data >= 0) begin
      @(negedge hclk);
      if (presented >= 0) begin
        in_data    = presented;
        presented  = -1;
        ahb_hwdata = transfers[in_data].data;
        results[in_data].state_edge = last_hclk_edge() - 1;
      end

      if (in_data >= 0 && ahb_hreadyout === 1'b1) begin
        results[in_data].data       = ahb_hrdata;
        results[in_data].error      = ahb_hresp;
        results[in_data].ready_edge = last_hclk_edge();
        in_data = -1;
      end

      if (in_data < 0 && next < transfers.size()) begin
        ahb_hsel   = 1'b1;
        ahb_htrans = 2'b10;
        ahb_haddr  = transfers[next].address;
        ahb_hwrite = transfers[next].write;
        presented  = next;
        next++;
      end
      else begin
        ahb_hsel   = 1'b0;
        ahb_htrans = 2'b00;
      end
    end
  endtask

  function automatic transfer_t write_of(logic [11:0] address, logic [31:0] data);
    return '{write: 1'b1, address: address, data: data};
  endfunction

  function automatic transfer_t read_of(logic [11:0] address);
    return '{write: 1'b0, address: address, data: '0};
  endfunction

  task automatic status_reads(input int count, inout result_t reads [$]);
    transfer_t transfers [$];
    result_t   results [$];
    repeat (count)
      transfers.push_back(read_of(STATUS));
    bus(transfers, results);
    foreach (results[index])
      reads.push_back(results[index]);
  endtask

  task automatic access(input transfer_t transfer, output result_t result);
    transfer_t transfers [$];
    result_t   results [$];
    transfers.push_back(transfer);
    bus(transfers, results);
    result = results[0];
  endtask

  task automatic expect_okay(input result_t result, input string what);
    if (result.error !== 1'b0) begin
      error_count++;
      $display("ERROR %s ended ERROR at hclk edge %0d, expected OKAY", what, result.ready_edge);
    end
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string what);
    result_t result;
    access(read_of(address), result);
    expect_okay(result, what);
    if (result.data !== expected) begin
      error_count++;
      $display("ERROR %s reads 0x%08h, expected 0x%08h", what, result.data, expected);
    end
  endtask

  // Named checks
  string check_name;
  int    check_errors_at;
  int    checks_failed = 0;

  task automatic check_begin(input string name);
    check_name      = name;
    check_errors_at = error_count;
  endtask

  task automatic check_end(input string detail);
    if (error_count == check_errors_at)
      $display("PASS check %s (%s)", check_name, detail);
    else begin
      checks_failed++;
      $display("FAIL check %s: %0d errors (%s)", check_name, error_count - check_errors_at, detail);
    end
  endtask

  // STATUS against a prediction
  // expected_status returns the four STATUS bits that the slave holds after
  // hclk edge state_edge.
  typedef struct {
    int set_edge;
    int clear_edge;
    int reset_from;
    int reset_to;
    int sticky_edge;
    bit cut;
  } prediction_t;

  function automatic prediction_t quiet_prediction();
    return '{set_edge: -1, clear_edge: -1, reset_from: -1, reset_to: -1, sticky_edge: -1, cut: 1'b0};
  endfunction

  function automatic logic [3:0] expected_status(prediction_t prediction, int state_edge);
    logic [3:0] status = '0;
    if (prediction.set_edge >= 0 && state_edge >= prediction.set_edge
        && (prediction.clear_edge < 0 || state_edge < prediction.clear_edge))
      status |= RUNNING;
    if (prediction.reset_from >= 0 && state_edge >= prediction.reset_from
        && (prediction.reset_to < 0 || state_edge < prediction.reset_to))
      status |= 4'b0001;
    if (prediction.reset_from >= 0 && state_edge >= prediction.reset_from)
      status |= SEEN;
    if (prediction.cut && state_edge >= prediction.sticky_edge)
      status |= CUT;
    return status;
  endfunction

  task automatic compare_reads(input result_t reads [$], input prediction_t prediction, input string what,
                               output int set_reads);
    logic [3:0] expected;
    set_reads = 0;
    foreach (reads[index]) begin
      expected = expected_status(prediction, reads[index].state_edge);
      if (reads[index].error !== 1'b0 || reads[index].data !== {28'd0, expected}) begin
        error_count++;
        $display("ERROR %s: STATUS read after hclk edge %0d gives 0x%08h, expected 0x%08h (bit 3 set at %0d, cleared at %0d)",
                 what, reads[index].state_edge, reads[index].data, {28'd0, expected},
                 prediction.set_edge, prediction.clear_edge);
      end
      if (reads[index].data[3] === 1'b1)
        set_reads++;
    end
  endtask

  // Reads until an edge has passed
  task automatic status_reads_until(input int edge_index, inout result_t reads [$], input string what);
    int rounds = 0;
    while ((reads.size() == 0 || reads[$].state_edge < edge_index) && rounds < 64) begin
      status_reads(4, reads);
      rounds++;
    end
    if (reads[$].state_edge < edge_index) begin
      error_count++;
      $display("ERROR %s: no STATUS read reached hclk edge %0d", what, edge_index);
    end
  endtask

  task automatic wait_clk_edges(input int edge_index);
    while (clk_edge_time.size() <= edge_index)
      @(posedge clk);
  endtask

  // Commit
  // Bit 3 is set by the edge that raises ahb_hreadyout for the COMMIT write.
  // The commit report falls at the later of clk edges D+4 (D: commit_done
  // rises) and the fourth after that hclk edge, and bit 3 follows at the
  // third hclk edge after the report falls.
  int release_set_min       = 1000;
  int release_set_max       = 0;
  int end_after_done_min_ps = 1000000;
  int end_after_done_max_ps = 0;

  task automatic push_entries(input int entries);
    result_t result;
    for (int entry = 0; entry < entries; entry++) begin
      access(write_of(STAGE_PUSH, '0), result);
      expect_okay(result, "STAGE_PUSH");
    end
  endtask

  task automatic run_commit(input int entries, input int delay, input int gap, output bit release_late);
    transfer_t    transfers [$];
    result_t      results [$];
    result_t      reads [$];
    prediction_t  prediction = quiet_prediction();
    int           release_edge;
    int           report_edge;
    int           set_reads;
    longint       clear_after_done;
    string        what;

    what = $sformatf("commit of %0d entries, readies %0d cycles late", entries, delay);
    push_entries(entries);
    ready_delay = delay;
    done_edge   = -1;
    repeat (gap) @(posedge hclk);

    transfers.push_back(write_of(COMMIT, 32'd1));
    repeat (8)
      transfers.push_back(read_of(STATUS));
    bus(transfers, results);
    expect_okay(results[0], what);
    for (int index = 1; index < results.size(); index++)
      reads.push_back(results[index]);

    while (done_edge < 0 && reads.size() < 200)
      status_reads(4, reads);
    if (done_edge < 0) begin
      error_count++;
      $display("ERROR %s: commit_done never rose", what);
      return;
    end

    release_edge = clk_edge_after(hclk_edge_time[results[0].ready_edge]) + 3;
    report_edge  = done_edge + 4 > release_edge ? done_edge + 4 : release_edge;
    release_late = release_edge > done_edge + 4;
    wait_clk_edges(report_edge);

    prediction.set_edge   = results[0].ready_edge;
    prediction.clear_edge = hclk_edge_after(clk_edge_time[report_edge]) + 2;
    status_reads_until(prediction.clear_edge + 2, reads, what);
    compare_reads(reads, prediction, what, set_reads);

    clear_after_done = hclk_edge_time[prediction.clear_edge] - clk_edge_time[done_edge];
    if (release_late) begin
      if (set_reads < release_set_min)
        release_set_min = set_reads;
      if (set_reads > release_set_max)
        release_set_max = set_reads;
    end
    else begin
      if (clear_after_done < end_after_done_min_ps)
        end_after_done_min_ps = int'(clear_after_done);
      if (clear_after_done > end_after_done_max_ps)
        end_after_done_max_ps = int'(clear_after_done);
    end
    expect_read(STAGE_COUNT, 32'd0, "STAGE_COUNT after the commit");
  endtask

  // Start
  task automatic start_up();
    result_t result;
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
    wait_clk_domain();
    access(write_of(STATUS, 32'h6), result);
    expect_okay(result, "STATUS clear");
  endtask

  task automatic wait_clk_domain();
    result_t result;
    int      polls = 0;
    do begin
      access(read_of(STATUS), result);
      polls++;
    end while (result.data[0] !== 1'b0 && polls < 100);
    if (result.data[0] !== 1'b0) begin
      error_count++;
      $display("ERROR STATUS bit 0 still reads 0x%08h after %0d polls", result.data, polls);
    end
  endtask

  // Checks
  // Short commits end before their COMMIT write's crossing is released, so
  // the release sets the clear. Long ones end later and set it themselves.
  // Each gap of one idle hclk cycle before the COMMIT write moves the phase
  // of clk at the write by 2000 ps modulo the clk period.
  task automatic check_commits(input string name, input int first_delay, input int last_delay,
                               input int gaps);
    bit release_late;
    int release_count = 0;
    int end_count     = 0;
    string detail;

    check_begin(name);
    release_set_min       = 1000;
    release_set_max       = 0;
    end_after_done_min_ps = 1000000;
    end_after_done_max_ps = 0;
    for (int gap = 0; gap < gaps; gap++) begin
      for (int delay = first_delay; delay <= last_delay; delay++) begin
        for (int entries = 0; entries < 4; entries++) begin
          run_commit(entries, delay, gap, release_late);
          if (release_late)
            release_count++;
          else
            end_count++;
        end
      end
    end
    detail = $sformatf("%0d commits", release_count + end_count);
    if (release_count > 0)
      detail = {detail, $sformatf(", %0d cleared after the write's release, set for %0d to %0d hclk cycles",
                                  release_count, release_set_min, release_set_max)};
    if (end_count > 0)
      detail = {detail, $sformatf(", %0d cleared after the commit's end, %0d to %0d ps after commit_done rose",
                                  end_count, end_after_done_min_ps, end_after_done_max_ps)};
    check_end(detail);
  endtask

  // A clk reset while a commit waits for its readies
  // rst_n falls reset_after clk cycles after the COMMIT write is issued. A
  // write still crossing then may end OKAY or ERROR. After OKAY, bit 3 must
  // fall and bit 2 rise one hclk cycle after bit 0 rises, or one cycle after
  // bit 3 was set if that is later. After ERROR, neither is ever set.
  int crossing_okay  = 0;
  int crossing_late  = 0;
  int crossing_error = 0;

  task automatic check_clk_reset(input int reset_after, input int gap);
    transfer_t   transfers [$];
    result_t     results [$];
    result_t     reads [$];
    result_t     result;
    prediction_t prediction = quiet_prediction();
    int          set_reads;
    int          fall_hclk;
    int          rise_hclk;
    string       what;

    what = $sformatf("rst_n falling %0d clk cycles after a COMMIT write is issued", reset_after);
    push_entries(2);
    ready_delay      = 0;
    hold_readies     = 1'b1;
    lookup_fall_edge = -1;
    lookup_rise_edge = -1;
    repeat (gap) @(posedge hclk);

    transfers.push_back(write_of(COMMIT, 32'd1));
    repeat (4)
      transfers.push_back(read_of(STATUS));

    fork
      begin
        repeat (reset_after) @(posedge clk);
        @(negedge clk) rst_n = 1'b0;
        repeat (3) @(posedge clk);
        @(negedge clk) rst_n = 1'b1;
      end
      begin
        bus(transfers, results);
        for (int index = 1; index < results.size(); index++)
          reads.push_back(results[index]);
        while (lookup_rise_edge < 0 && reads.size() < 400)
          status_reads(4, reads);
      end
    join
    hold_readies = 1'b0;

    if (lookup_fall_edge < 0 || lookup_rise_edge < 0) begin
      error_count++;
      $display("ERROR %s: lookup_ready did not fall and rise", what);
      return;
    end

    fall_hclk = hclk_edge_after(clk_edge_time[lookup_fall_edge]);
    rise_hclk = hclk_edge_after(clk_edge_time[lookup_rise_edge]);
    prediction.reset_from = fall_hclk + 1;
    prediction.reset_to   = rise_hclk + 1;
    if (results[0].error === 1'b0) begin
      crossing_okay++;
      if (results[0].ready_edge > fall_hclk + 2) begin
        error_count++;
        $display("ERROR %s: the write ended OKAY at hclk edge %0d, after the reset was seen at %0d",
                 what, results[0].ready_edge, fall_hclk + 1);
      end
      if (results[0].ready_edge == fall_hclk + 2)
        crossing_late++;
      prediction.set_edge    = results[0].ready_edge;
      prediction.clear_edge  = results[0].ready_edge >= fall_hclk + 2 ? results[0].ready_edge + 1 : fall_hclk + 2;
      prediction.sticky_edge = prediction.clear_edge;
      prediction.cut         = 1'b1;
    end
    else
      crossing_error++;

    status_reads_until(rise_hclk + 3, reads, what);
    compare_reads(reads, prediction, what, set_reads);
    expect_read(COMMIT, 32'd0, "COMMIT after the reset");
    expect_read(STAGE_COUNT, 32'd0, "STAGE_COUNT after the reset");
    access(write_of(STATUS, 32'h6), result);
    expect_okay(result, "STATUS clear");
    expect_read(STATUS, 32'd0, "STATUS after its clear");
  endtask

  // A clk reset with no commit, then a clk-domain access other than COMMIT,
  // which must leave bit 3 clear
  task automatic check_first_access_after_clk_reset(input int reset_length);
    transfer_t   transfers [$];
    result_t     results [$];
    result_t     reads [$];
    result_t     result;
    prediction_t prediction = quiet_prediction();
    int          set_reads;
    string       what;

    what = $sformatf("STAGE_COUNT read first after a clk reset of %0d cycles", reset_length);
    check_begin("first_access_after_clk_reset");
    @(negedge clk) rst_n = 1'b0;
    repeat (reset_length) @(posedge clk);
    @(negedge clk) rst_n = 1'b1;
    wait (lookup_ready === 1'b1);
    wait_clk_domain();
    access(write_of(STATUS, 32'h6), result);
    expect_okay(result, "STATUS clear");

    transfers.push_back(read_of(STAGE_COUNT));
    repeat (12)
      transfers.push_back(read_of(STATUS));
    bus(transfers, results);
    expect_okay(results[0], what);
    if (results[0].data !== 32'd0) begin
      error_count++;
      $display("ERROR %s: STAGE_COUNT reads 0x%08h after a reset", what, results[0].data);
    end
    for (int index = 1; index < results.size(); index++)
      reads.push_back(results[index]);
    compare_reads(reads, prediction, what, set_reads);
    check_end(what);
  endtask

  // An hclk reset in a running commit clears bit 3, and the rest of that
  // commit leaves it clear
  task automatic check_hclk_reset(input int reset_after);
    transfer_t   transfers [$];
    result_t     results [$];
    result_t     reads [$];
    result_t     result;
    prediction_t prediction = quiet_prediction();
    int          set_reads;
    string       what;

    what = $sformatf("hclk reset %0d hclk cycles into a waiting commit", reset_after);
    check_begin("hclk_reset");
    push_entries(1);
    ready_delay  = 0;
    hold_readies = 1'b1;
    done_edge    = -1;

    transfers.push_back(write_of(COMMIT, 32'd1));
    repeat (reset_after)
      transfers.push_back(read_of(STATUS));
    bus(transfers, results);
    expect_okay(results[0], what);
    prediction.set_edge = results[0].ready_edge;
    for (int index = 1; index < results.size(); index++)
      reads.push_back(results[index]);
    compare_reads(reads, prediction, what, set_reads);

    @(negedge hclk) hresetn = 1'b0;
    repeat (3) @(posedge hclk);
    @(negedge hclk) hresetn = 1'b1;
    repeat (3) @(posedge hclk);

    reads = {};
    prediction = quiet_prediction();
    status_reads(4, reads);
    expect_read(COMMIT, 32'd1, "COMMIT after the hclk reset");
    hold_readies = 1'b0;
    while (done_edge < 0 && reads.size() < 200)
      status_reads(4, reads);
    wait_clk_edges(done_edge + 4);
    status_reads(8, reads);
    compare_reads(reads, prediction, what, set_reads);
    expect_read(COMMIT, 32'd0, "COMMIT after the commit");
    check_end(what);
  endtask

  // Watchdog
  initial begin
    #(50_000_000);
    $display("ERROR watchdog: the run did not end in 50 us");
    $display("COMMIT_ANSWER FAIL");
    $fatal(1, "watchdog");
  end

  // Run
  initial begin
    start_up();

    check_begin("clk_reset_cut");
    for (int reset_after = 24; reset_after <= 40; reset_after += 4)
      check_clk_reset(reset_after, 0);
    if (crossing_error > 0) begin
      error_count++;
      $display("ERROR %0d COMMIT writes ended ERROR before the reset", crossing_error);
    end
    check_end($sformatf("rst_n falling 24 to 40 clk cycles after the COMMIT write is issued, %0d ended OKAY",
                        crossing_okay));

    crossing_okay  = 0;
    crossing_late  = 0;
    crossing_error = 0;
    check_begin("clk_reset_in_crossing");
    for (int gap = 0; gap < 4; gap++)
      for (int reset_after = 0; reset_after < 20; reset_after++)
        check_clk_reset(reset_after, gap);
    check_end($sformatf("rst_n falling 0 to 19 clk cycles after the COMMIT write is issued at 4 phases, %0d ended OKAY (%0d with bit 0 already set) and %0d ERROR",
                        crossing_okay, crossing_late, crossing_error));

    check_first_access_after_clk_reset(3);
    check_first_access_after_clk_reset(40);

    check_hclk_reset(2);

    // commits after both resets
    check_commits("short_commit", 0, 3, 5);
    check_commits("long_commit", 8, 13, 2);

    if (checks_failed == 0 && error_count == 0) begin
      $display("COMMIT_ANSWER PASS, %0d ns simulated", $time / 1000);
      $finish;
    end
    else begin
      $display("COMMIT_ANSWER FAIL, %0d checks failed", checks_failed);
      $fatal(1, "commit_answer checks failed");
    end
  end

endmodule
