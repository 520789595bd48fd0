// The routed tsu_h2 netlist under the module name that the scan shift bench instantiates

module tsu (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           hclk,
  input  logic           hresetn,

  input  logic [1:0]     p0_req_hot_valid,
  input  logic [15:0]    p0_req_hot_index,
  input  logic           p0_req_cold_valid,
  input  logic [9:0]     p0_req_cold_index,
  output logic [1:0]     p0_rsp_hot_valid,
  output logic [227:0]   p0_rsp_hot_data,
  output logic [1:0]     p0_rsp_hot_error,
  output logic           p0_rsp_cold_valid,
  output logic [113:0]   p0_rsp_cold_data,
  output logic           p0_rsp_cold_error,

  input  logic [1:0]     p1_req_hot_valid,
  input  logic [15:0]    p1_req_hot_index,
  input  logic           p1_req_cold_valid,
  input  logic [9:0]     p1_req_cold_index,
  output logic [1:0]     p1_rsp_hot_valid,
  output logic [227:0]   p1_rsp_hot_data,
  output logic [1:0]     p1_rsp_hot_error,
  output logic           p1_rsp_cold_valid,
  output logic [113:0]   p1_rsp_cold_data,
  output logic           p1_rsp_cold_error,

  output logic           lookup_ready,
  output logic           cold_phase,

  output logic           commit_valid,
  output logic [7:0]     commit_slots,
  input  logic           commit_ready_p0,
  input  logic           commit_ready_p1,
  output logic           commit_done,

  input  logic           ahb_hsel,
  input  logic [11:0]    ahb_haddr,
  input  logic [1:0]     ahb_htrans,
  input  logic           ahb_hwrite,
  input  logic [2:0]     ahb_hsize,
  input  logic [2:0]     ahb_hburst,
  input  logic [3:0]     ahb_hprot,
  input  logic [31:0]    ahb_hwdata,
  input  logic           ahb_hready,
  output logic [31:0]    ahb_hrdata,
  output logic           ahb_hreadyout,
  output logic           ahb_hresp,

  input  logic           scan_en,
  input  logic [15:0]    scan_in,
  output logic [15:0]    scan_out
);

  tsu_h2 u_h2 (.*);

endmodule
