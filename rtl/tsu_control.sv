// Control block: resets, AHB-Lite slave, register crossing, registers and batch updater

module tsu_control #(
  parameter int HOT_TABLES = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  hclk,
  input  logic                  hresetn,

  input  logic                  ahb_hsel,
  input  logic [11:0]           ahb_haddr,
  input  logic [1:0]            ahb_htrans,
  input  logic                  ahb_hwrite,
  input  logic [2:0]            ahb_hsize,
  input  logic [2:0]            ahb_hburst,
  input  logic [3:0]            ahb_hprot,
  input  logic [31:0]           ahb_hwdata,
  input  logic                  ahb_hready,
  output logic [31:0]           ahb_hrdata,
  output logic                  ahb_hreadyout,
  output logic                  ahb_hresp,

  input  logic                  commit_ready_p0,
  input  logic                  commit_ready_p1,
  output logic                  commit_valid,
  output logic [7:0]            commit_slots,
  output logic                  commit_done,
  output logic                  lookup_ready,
  output logic                  cold_phase,

  output logic                  clk_reset,
  output logic                  write_valid,
  output logic                  write_cold,
  output logic [1:0]            write_table,
  output logic [9:0]            write_index,
  output logic [127:0]          write_codeword,
  output logic                  window,
  output logic                  control_token,
  output logic                  control_ecc_enable,
  output logic [HOT_TABLES-1:0] control_hot_live,
  output logic                  control_cold_live,

  input  logic [3:0]            p0_corrected,
  input  logic [3:0]            p0_uncorrectable,
  input  logic [2:0]            p0_window_drops,
  input  logic                  p0_phase_drop,
  input  logic [3:0]            p1_corrected,
  input  logic [3:0]            p1_uncorrectable,
  input  logic [2:0]            p1_window_drops,
  input  logic                  p1_phase_drop
);

  logic                  hclk_reset;

  logic                  request;
  logic [4:0]            request_address;
  logic                  request_write;
  logic [31:0]           request_data;
  logic                  acknowledge;
  logic                  access_busy;
  logic                  access_hold;
  logic                  access_valid;
  logic [4:0]            access_address;
  logic                  access_write;
  logic [31:0]           access_data;
  logic [31:0]           response_data;
  logic                  response_error;
  logic                  commit_report;

  logic [HOT_TABLES+1:0] control_pending;
  logic [HOT_TABLES+1:0] control_active;
  logic [9:0]            stage_index;
  logic [2:0]            stage_target;
  logic [113:0]          stage_data;
  logic [3:0][5:0]       inject_position;
  logic [3:0]            inject_enable;
  logic                  push;
  logic                  commit;
  logic [7:0]            stage_count;
  logic                  commit_running;

  tsu_reset_control u_reset_control (
    .clk          (clk),
    .rst_n        (rst_n),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .clk_reset    (clk_reset),
    .lookup_ready (lookup_ready),
    .cold_phase   (cold_phase),
    .hclk_reset   (hclk_reset)
  );

  tsu_ahb_slave #(
    .HOT_TABLES (HOT_TABLES)
  ) u_ahb_slave (
    .hclk            (hclk),
    .hclk_reset      (hclk_reset),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .request         (request),
    .request_address (request_address),
    .request_write   (request_write),
    .request_data    (request_data),
    .acknowledge     (acknowledge),
    .response_data   (response_data),
    .response_error  (response_error),
    .clk_in_reset    (clk_reset),
    .commit_report   (commit_report)
  );

  tsu_cdc_target u_cdc_target (
    .clk             (clk),
    .clk_reset       (clk_reset),
    .hold            (access_hold),
    .request         (request),
    .request_address (request_address),
    .request_write   (request_write),
    .request_data    (request_data),
    .access_valid    (access_valid),
    .access_address  (access_address),
    .access_write    (access_write),
    .access_data     (access_data),
    .acknowledge     (acknowledge),
    .busy            (access_busy)
  );

  tsu_regs #(
    .HOT_TABLES (HOT_TABLES)
  ) u_regs (
    .clk              (clk),
    .clk_reset        (clk_reset),
    .access_valid     (access_valid),
    .access_address   (access_address),
    .access_write     (access_write),
    .access_data      (access_data),
    .access_busy      (access_busy),
    .response_data    (response_data),
    .response_error   (response_error),
    .commit_report    (commit_report),
    .control_pending  (control_pending),
    .stage_index      (stage_index),
    .stage_target     (stage_target),
    .stage_data       (stage_data),
    .inject_position  (inject_position),
    .inject_enable    (inject_enable),
    .push             (push),
    .commit           (commit),
    .stage_count      (stage_count),
    .commit_running   (commit_running),
    .control_active   (control_active),
    .p0_corrected     (p0_corrected),
    .p0_uncorrectable (p0_uncorrectable),
    .p0_window_drops  (p0_window_drops),
    .p0_phase_drop    (p0_phase_drop),
    .p1_corrected     (p1_corrected),
    .p1_uncorrectable (p1_uncorrectable),
    .p1_window_drops  (p1_window_drops),
    .p1_phase_drop    (p1_phase_drop)
  );

  tsu_updater #(
    .HOT_TABLES (HOT_TABLES)
  ) u_updater (
    .clk                (clk),
    .clk_reset          (clk_reset),
    .lookup_ready       (lookup_ready),
    .push               (push),
    .commit             (commit),
    .stage_index        (stage_index),
    .stage_target       (stage_target),
    .stage_data         (stage_data),
    .inject_position    (inject_position),
    .inject_enable      (inject_enable),
    .control_pending    (control_pending),
    .stage_count        (stage_count),
    .commit_running     (commit_running),
    .control_active     (control_active),
    .access_hold        (access_hold),
    .commit_ready_p0    (commit_ready_p0),
    .commit_ready_p1    (commit_ready_p1),
    .commit_valid       (commit_valid),
    .commit_slots       (commit_slots),
    .commit_done        (commit_done),
    .write_valid        (write_valid),
    .write_cold         (write_cold),
    .write_table        (write_table),
    .write_index        (write_index),
    .write_codeword     (write_codeword),
    .window             (window),
    .control_token      (control_token),
    .control_ecc_enable (control_ecc_enable),
    .control_hot_live   (control_hot_live),
    .control_cold_live  (control_cold_live)
  );

endmodule
