// Table sharing unit top level

module tsu #(
  parameter int HOT_TABLES = 4
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        hclk,
  input  logic                        hresetn,

  input  logic [HOT_TABLES-1:0]       p0_req_hot_valid,
  input  logic [8*HOT_TABLES-1:0]     p0_req_hot_index,
  input  logic                        p0_req_cold_valid,
  input  logic [9:0]                  p0_req_cold_index,
  output logic [HOT_TABLES-1:0]       p0_rsp_hot_valid,
  output logic [114*HOT_TABLES-1:0]   p0_rsp_hot_data,
  output logic [HOT_TABLES-1:0]       p0_rsp_hot_error,
  output logic                        p0_rsp_cold_valid,
  output logic [113:0]                p0_rsp_cold_data,
  output logic                        p0_rsp_cold_error,

  input  logic [HOT_TABLES-1:0]       p1_req_hot_valid,
  input  logic [8*HOT_TABLES-1:0]     p1_req_hot_index,
  input  logic                        p1_req_cold_valid,
  input  logic [9:0]                  p1_req_cold_index,
  output logic [HOT_TABLES-1:0]       p1_rsp_hot_valid,
  output logic [114*HOT_TABLES-1:0]   p1_rsp_hot_data,
  output logic [HOT_TABLES-1:0]       p1_rsp_hot_error,
  output logic                        p1_rsp_cold_valid,
  output logic [113:0]                p1_rsp_cold_data,
  output logic                        p1_rsp_cold_error,

  output logic                        lookup_ready,
  output logic                        cold_phase,

  output logic                        commit_valid,
  output logic [7:0]                  commit_slots,
  input  logic                        commit_ready_p0,
  input  logic                        commit_ready_p1,
  output logic                        commit_done,

  input  logic                        ahb_hsel,
  input  logic [11:0]                 ahb_haddr,
  input  logic [1:0]                  ahb_htrans,
  input  logic                        ahb_hwrite,
  input  logic [2:0]                  ahb_hsize,
  input  logic [2:0]                  ahb_hburst,
  input  logic [3:0]                  ahb_hprot,
  input  logic [31:0]                 ahb_hwdata,
  input  logic                        ahb_hready,
  output logic [31:0]                 ahb_hrdata,
  output logic                        ahb_hreadyout,
  output logic                        ahb_hresp,

  // Scan ports are joined to the chains when they are stitched after placement.
  // verilator lint_off UNUSEDSIGNAL
  input  logic                        scan_en,
  input  logic [15:0]                 scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]                 scan_out
);

  // Control block
  logic                  clk_reset;
  logic                  write_valid;
  logic                  write_cold;
  logic [1:0]            write_table;
  logic [9:0]            write_index;
  logic [127:0]          write_codeword;
  logic                  window;
  logic                  control_token;
  logic                  control_ecc_enable;
  logic [HOT_TABLES-1:0] control_hot_live;
  logic                  control_cold_live;

  logic [3:0]            p0_corrected;
  logic [3:0]            p0_uncorrectable;
  logic [2:0]            p0_window_drops;
  logic                  p0_phase_drop;
  logic [3:0]            p1_corrected;
  logic [3:0]            p1_uncorrectable;
  logic [2:0]            p1_window_drops;
  logic                  p1_phase_drop;

  tsu_control #(
    .HOT_TABLES (HOT_TABLES)
  ) u_control (
    .clk                (clk),
    .rst_n              (rst_n),
    .hclk               (hclk),
    .hresetn            (hresetn),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hburst         (ahb_hburst),
    .ahb_hprot          (ahb_hprot),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hready),
    .ahb_hrdata         (ahb_hrdata),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hresp          (ahb_hresp),
    .commit_ready_p0    (commit_ready_p0),
    .commit_ready_p1    (commit_ready_p1),
    .commit_valid       (commit_valid),
    .commit_slots       (commit_slots),
    .commit_done        (commit_done),
    .lookup_ready       (lookup_ready),
    .cold_phase         (cold_phase),
    .clk_reset          (clk_reset),
    .write_valid        (write_valid),
    .write_cold         (write_cold),
    .write_table        (write_table),
    .write_index        (write_index),
    .write_codeword     (write_codeword),
    .window             (window),
    .control_token      (control_token),
    .control_ecc_enable (control_ecc_enable),
    .control_hot_live   (control_hot_live),
    .control_cold_live  (control_cold_live),
    .p0_corrected       (p0_corrected),
    .p0_uncorrectable   (p0_uncorrectable),
    .p0_window_drops    (p0_window_drops),
    .p0_phase_drop      (p0_phase_drop),
    .p1_corrected       (p1_corrected),
    .p1_uncorrectable   (p1_uncorrectable),
    .p1_window_drops    (p1_window_drops),
    .p1_phase_drop      (p1_phase_drop)
  );

  // Ingress
  logic [HOT_TABLES-1:0]     p0_hot_valid;
  logic [8*HOT_TABLES-1:0]   p0_hot_index;
  logic                      p0_cold_valid;
  logic [9:0]                p0_cold_index;
  logic [HOT_TABLES-1:0]     p1_hot_valid;
  logic [8*HOT_TABLES-1:0]   p1_hot_index;
  logic                      p1_cold_valid;
  logic [9:0]                p1_cold_index;

  tsu_ingress #(
    .HOT_TABLES (HOT_TABLES),
    .COLD_PHASE (1'b0)
  ) u_p0_ingress (
    .clk            (clk),
    .clk_reset      (clk_reset),
    .lookup_ready   (lookup_ready),
    .cold_phase     (cold_phase),
    .window         (window),
    .req_hot_valid  (p0_req_hot_valid),
    .req_hot_index  (p0_req_hot_index),
    .req_cold_valid (p0_req_cold_valid),
    .req_cold_index (p0_req_cold_index),
    .hot_valid      (p0_hot_valid),
    .hot_index      (p0_hot_index),
    .cold_valid     (p0_cold_valid),
    .cold_index     (p0_cold_index),
    .window_drops   (p0_window_drops),
    .phase_drop     (p0_phase_drop)
  );

  tsu_ingress #(
    .HOT_TABLES (HOT_TABLES),
    .COLD_PHASE (1'b1)
  ) u_p1_ingress (
    .clk            (clk),
    .clk_reset      (clk_reset),
    .lookup_ready   (lookup_ready),
    .cold_phase     (cold_phase),
    .window         (window),
    .req_hot_valid  (p1_req_hot_valid),
    .req_hot_index  (p1_req_hot_index),
    .req_cold_valid (p1_req_cold_valid),
    .req_cold_index (p1_req_cold_index),
    .hot_valid      (p1_hot_valid),
    .hot_index      (p1_hot_index),
    .cold_valid     (p1_cold_valid),
    .cold_index     (p1_cold_index),
    .window_drops   (p1_window_drops),
    .phase_drop     (p1_phase_drop)
  );

  // Hot tables, pipe 0 copies in the north row and pipe 1 in the south row
  logic [HOT_TABLES-1:0]       p0_hot_read_valid;
  logic [128*HOT_TABLES-1:0]   p0_hot_read_data;
  logic [HOT_TABLES-1:0]       p1_hot_read_valid;
  logic [128*HOT_TABLES-1:0]   p1_hot_read_data;

  for (genvar t = 0; t < HOT_TABLES; t++) begin : g_hot
    tsu_hot_slice #(
      .TABLE (t)
    ) u_p0_slice (
      .clk            (clk),
      .clk_reset      (clk_reset),
      .lookup_valid   (p0_hot_valid[t]),
      .lookup_index   (p0_hot_index[8*t +: 8]),
      .write_valid    (write_valid),
      .write_cold     (write_cold),
      .write_table    (write_table),
      .write_index    (write_index[7:0]),
      .write_codeword (write_codeword),
      .read_valid     (p0_hot_read_valid[t]),
      .read_data      (p0_hot_read_data[128*t +: 128])
    );

    tsu_hot_slice #(
      .TABLE (t)
    ) u_p1_slice (
      .clk            (clk),
      .clk_reset      (clk_reset),
      .lookup_valid   (p1_hot_valid[t]),
      .lookup_index   (p1_hot_index[8*t +: 8]),
      .write_valid    (write_valid),
      .write_cold     (write_cold),
      .write_table    (write_table),
      .write_index    (write_index[7:0]),
      .write_codeword (write_codeword),
      .read_valid     (p1_hot_read_valid[t]),
      .read_data      (p1_hot_read_data[128*t +: 128])
    );
  end

  // Cold banks, 0 and 1 in the north half and 2 and 3 in the south half
  logic [4*128-1:0] bank_read_data;

  for (genvar b = 0; b < 4; b++) begin : g_cold
    tsu_cold_bank #(
      .BANK (b)
    ) u_bank (
      .clk            (clk),
      .clk_reset      (clk_reset),
      .pipe0_valid    (p0_cold_valid),
      .pipe0_index    (p0_cold_index),
      .pipe1_valid    (p1_cold_valid),
      .pipe1_index    (p1_cold_index),
      .write_valid    (write_valid),
      .write_cold     (write_cold),
      .write_index    (write_index),
      .write_codeword (write_codeword),
      .read_data      (bank_read_data[128*b +: 128])
    );
  end

  // Results
  tsu_result_stage #(
    .HOT_TABLES (HOT_TABLES)
  ) u_p0_result (
    .clk                (clk),
    .clk_reset          (clk_reset),
    .control_token      (control_token),
    .control_ecc_enable (control_ecc_enable),
    .control_hot_live   (control_hot_live),
    .control_cold_live  (control_cold_live),
    .cold_request_valid (p0_cold_valid),
    .cold_request_bank  (p0_cold_index[9:8]),
    .hot_read_valid     (p0_hot_read_valid),
    .hot_read_data      (p0_hot_read_data),
    .bank_read_data     (bank_read_data),
    .rsp_hot_valid      (p0_rsp_hot_valid),
    .rsp_hot_data       (p0_rsp_hot_data),
    .rsp_hot_error      (p0_rsp_hot_error),
    .rsp_cold_valid     (p0_rsp_cold_valid),
    .rsp_cold_data      (p0_rsp_cold_data),
    .rsp_cold_error     (p0_rsp_cold_error),
    .corrected          (p0_corrected),
    .uncorrectable      (p0_uncorrectable)
  );

  tsu_result_stage #(
    .HOT_TABLES (HOT_TABLES)
  ) u_p1_result (
    .clk                (clk),
    .clk_reset          (clk_reset),
    .control_token      (control_token),
    .control_ecc_enable (control_ecc_enable),
    .control_hot_live   (control_hot_live),
    .control_cold_live  (control_cold_live),
    .cold_request_valid (p1_cold_valid),
    .cold_request_bank  (p1_cold_index[9:8]),
    .hot_read_valid     (p1_hot_read_valid),
    .hot_read_data      (p1_hot_read_data),
    .bank_read_data     (bank_read_data),
    .rsp_hot_valid      (p1_rsp_hot_valid),
    .rsp_hot_data       (p1_rsp_hot_data),
    .rsp_hot_error      (p1_rsp_hot_error),
    .rsp_cold_valid     (p1_rsp_cold_valid),
    .rsp_cold_data      (p1_rsp_cold_data),
    .rsp_cold_error     (p1_rsp_cold_error),
    .corrected          (p1_corrected),
    .uncorrectable      (p1_uncorrectable)
  );

  assign scan_out = '0;

endmodule
