// Scan shift through every chain of the routed tsu netlist

`timescale 1ps / 1ps

module scan_shift_tb;

  localparam int CHAINS     = 16;
  localparam int SHIFT_HALF = 5000;
  localparam int MARGIN     = 16;

  // Both clocks shift at 100 MHz and in phase, as the tester drives them.
  logic clk  = 1'b0;
  logic hclk = 1'b0;

  always #(SHIFT_HALF) clk = !clk;
  always #(SHIFT_HALF) hclk = !hclk;

  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  tsu dut (
    .clk               (clk),
    .rst_n             (1'b1),
    .hclk              (hclk),
    .hresetn           (1'b1),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .p0_req_hot_valid  ('0),
    .p0_req_hot_index  ('0),
    .p0_req_cold_valid (1'b0),
    .p0_req_cold_index ('0),
    .p1_req_hot_valid  ('0),
    .p1_req_hot_index  ('0),
    .p1_req_cold_valid (1'b0),
    .p1_req_cold_index ('0),
    .commit_ready_p0   (1'b0),
    .commit_ready_p1   (1'b0),
    .ahb_hsel          (1'b0),
    .ahb_haddr         ('0),
    .ahb_htrans        ('0),
    .ahb_hwrite        (1'b0),
    .ahb_hsize         ('0),
    .ahb_hburst        ('0),
    .ahb_hprot         ('0),
    .ahb_hwdata        ('0),
    .ahb_hready        (1'b1),
    .p0_rsp_hot_valid  (),
    .p0_rsp_hot_data   (),
    .p0_rsp_hot_error  (),
    .p0_rsp_cold_valid (),
    .p0_rsp_cold_data  (),
    .p0_rsp_cold_error (),
    .p1_rsp_hot_valid  (),
    .p1_rsp_hot_data   (),
    .p1_rsp_hot_error  (),
    .p1_rsp_cold_valid (),
    .p1_rsp_cold_data  (),
    .p1_rsp_cold_error (),
    .lookup_ready      (),
    .cold_phase        (),
    .commit_valid      (),
    .commit_slots      (),
    .commit_done       (),
    .ahb_hrdata        (),
    .ahb_hreadyout     (),
    .ahb_hresp         ()
  );

  // Chain table
  int flops     [CHAINS];
  bit inversion [CHAINS];
  bit listed    [CHAINS];

  function automatic void read_chains();
    string path;
    string line;
    int    file;
    int    chain;
    int    length;
    int    inverts;

    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "scan_shift: no +chains=FILE");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "scan_shift: cannot open %s", path);
    while ($fgets(line, file)) begin
      if (line.len() == 0 || line[0] == "#")
        continue;
      if ($sscanf(line, "%d %d %d", chain, length, inverts) != 3 || chain < 0 || chain >= CHAINS || length < 1)
        $fatal(1, "scan_shift: bad line in %s: %s", path, line);
      flops[chain]     = length;
      inversion[chain] = inverts[0];
      listed[chain]    = 1'b1;
    end
    $fclose(file);
    foreach (listed[chain])
      if (!listed[chain])
        $fatal(1, "scan_shift: chain %0d is not in %s", chain, path);
  endfunction

  // Each chain gets a walking one, then runs of ones and zeros, both longer
  // than the chain and placed differently per chain, so that a chain that is
  // one flop off or crossed with another chain shows a wrong bit.
  function automatic int stream_length(int chain);
    return 2 * (flops[chain] + MARGIN);
  endfunction

  function automatic bit stream_bit(int chain, int shift);
    int segment;

    segment = flops[chain] + MARGIN;
    if (shift < segment)
      return shift == (37 * chain + 11) % flops[chain];
    if (shift < 2 * segment)
      return ((shift - segment + chain) >> (chain % 3)) & 1;
    return 1'b0;
  endfunction

  // Shift and compare
  int   checked     [CHAINS];
  int   wrong       [CHAINS];
  int   first_wrong [CHAINS];
  int   first_known [CHAINS];
  logic got_bit     [CHAINS];
  bit   want_bit    [CHAINS];

  initial begin
    int    shifts;
    int    failed;
    string failures;

    read_chains();
    shifts = 0;
    foreach (flops[chain]) begin
      first_wrong[chain] = -1;
      first_known[chain] = -1;
      if (flops[chain] + stream_length(chain) > shifts)
        shifts = flops[chain] + stream_length(chain);
    end

    // Outputs are strobed, and inputs changed, at the falling edge. The
    // output at shift n is what entered the chain at shift n - flops.
    for (int shift = 0; shift < shifts; shift++) begin
      foreach (flops[chain]) begin
        int  sent;
        bit  want;

        if (first_known[chain] < 0 && !$isunknown(scan_out[chain]))
          first_known[chain] = shift;
        sent = shift - flops[chain];
        if (sent >= 0 && sent < stream_length(chain)) begin
          want = stream_bit(chain, sent) ^ inversion[chain];
          checked[chain]++;
          if (scan_out[chain] !== want) begin
            if (wrong[chain] == 0) begin
              first_wrong[chain] = shift;
              got_bit[chain]     = scan_out[chain];
              want_bit[chain]    = want;
            end
            wrong[chain]++;
          end
        end
        scan_in[chain] = stream_bit(chain, shift);
      end
      @(negedge clk);
    end

    // Results
    failed = 0;
    failures = "";
    foreach (flops[chain]) begin
      if (wrong[chain] == 0) begin
        $display("scan_shift: chain %0d PASS, %0d flops, %s, %0d bits checked, first known output at shift %0d",
                 chain, flops[chain], inversion[chain] ? "inverting" : "not inverting", checked[chain],
                 first_known[chain]);
      end else begin
        $display("scan_shift: chain %0d FAIL, %0d flops, %0d of %0d bits wrong, first at shift %0d (%b where %b was due), first known output at shift %0d",
                 chain, flops[chain], wrong[chain], checked[chain], first_wrong[chain], got_bit[chain],
                 want_bit[chain], first_known[chain]);
        failed++;
        failures = {failures, $sformatf(" %0d", chain)};
      end
    end
    $display("scan_shift: %0d shifts at %0d ns", shifts, 2 * SHIFT_HALF / 1000);
    if (failed == 0) begin
      $display("scan_shift: PASS, %0d chains", CHAINS);
    end else begin
      $display("scan_shift: FAIL, chains%s", failures);
      $error("scan_shift: %0d of %0d chains failed", failed, CHAINS);
    end
    $finish;
  end

endmodule
