// AHB-Lite slave on hclk: STATUS, CONFIG and the request side of the register crossing.
//
// Every address phase is recorded in registers that have no reset, so a
// transfer that starts while the slave logic is still in reset is held with
// ahb_hreadyout low and performed once the reset ends. An access to a
// clk-domain register goes out as a four-phase request with held address,
// data and write flag, and the data phase ends when the synchronized
// acknowledge returns. All three bus outputs come from flops.

module tsu_ahb_slave #(
  parameter int HOT_TABLES = 4
) (
  input  logic        hclk,
  input  logic        hclk_reset,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic        request,
  output logic [4:0]  request_address,
  output logic        request_write,
  output logic [31:0] request_data,
  input  logic        acknowledge,
  input  logic [31:0] response_data,
  input  logic        response_error,
  input  logic        clk_in_reset,
  input  logic        commit_report
);

  localparam logic [4:0] WORD_STATUS = 5'd0;
  localparam logic [4:0] WORD_COMMIT = 5'd16;

  logic        acknowledge_sync;
  logic        clk_in_reset_sync;
  logic        commit_report_sync;

  logic        address_phase;
  logic [4:0]  bus_word;
  logic        bus_mapped;
  logic        bus_local;
  logic        bus_remote;

  logic        held_valid;
  logic        held_write;
  logic [4:0]  held_word;
  logic        held_local;
  logic        held_remote;
  logic        phase_in_reset;
  logic        stalled;

  logic        hreadyout_next;
  logic        hresp_next;
  logic [31:0] hrdata_next;
  logic        request_next;
  logic        issue;
  logic        commit_accepted;
  logic        status_write;

  logic        clk_reset_seen;
  logic        commit_cut;
  logic        commit_running;
  logic [2:0]  settle;
  logic        settled;
  logic [31:0] status_value;
  logic [31:0] config_value;

  tsu_sync u_acknowledge_sync (
    .clk      (hclk),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  tsu_sync u_clk_in_reset_sync (
    .clk      (hclk),
    .async_in (clk_in_reset),
    .sync_out (clk_in_reset_sync)
  );

  tsu_sync u_commit_report_sync (
    .clk      (hclk),
    .async_in (commit_report),
    .sync_out (commit_report_sync)
  );

  // Address decode
  assign address_phase = ahb_hsel && ahb_htrans[1] && ahb_hready;
  assign bus_word      = ahb_haddr[6:2];
  assign bus_mapped    = ahb_haddr[11:7] == '0 && ahb_haddr[1:0] == '0 && ahb_hsize == 3'd2;
  assign bus_local     = bus_mapped && bus_word < 5'd2;

  always_comb begin
    case (bus_word)
      5'd4, 5'd5:                  bus_remote = bus_mapped;
      5'd8, 5'd9, 5'd10, 5'd11:    bus_remote = bus_mapped;
      5'd12, 5'd13, 5'd14:         bus_remote = bus_mapped;
      5'd16, 5'd17:                bus_remote = bus_mapped;
      5'd20, 5'd21, 5'd22, 5'd23:  bus_remote = bus_mapped;
      5'd24, 5'd25, 5'd26, 5'd27:  bus_remote = bus_mapped;
      default:                     bus_remote = 1'b0;
    endcase
  end

  // Address-phase record, outside the reset
  always_ff @(posedge hclk) begin
    phase_in_reset <= address_phase;
    if (ahb_hready) begin
      held_valid  <= ahb_hsel && ahb_htrans[1];
      held_write  <= ahb_hwrite;
      held_word   <= bus_word;
      held_local  <= bus_local;
      held_remote <= bus_remote;
    end
  end

  assign stalled = held_valid && !ahb_hreadyout;

  // Local registers
  assign status_value = {28'd0, commit_running, commit_cut, clk_reset_seen || clk_in_reset_sync, clk_in_reset_sync};
  assign config_value = {29'd0, 3'(HOT_TABLES)};

  // Data phase
  always_comb begin
    hreadyout_next  = 1'b1;
    hresp_next      = 1'b0;
    hrdata_next     = '0;
    request_next    = request;
    issue           = 1'b0;
    commit_accepted = 1'b0;

    if (hclk_reset) begin
      // A transfer recorded in the last cycle keeps its data phase waiting.
      // The reset ends at most one cycle later, so one cycle of memory is
      // enough.
      hreadyout_next = !(address_phase || phase_in_reset);
      request_next   = 1'b0;
    end
    else if (stalled && ahb_hresp) begin
      hresp_next = 1'b1;
    end
    else if (stalled && held_local) begin
      if (!held_write)
        hrdata_next = held_word[0] ? config_value : status_value;
    end
    else if (stalled && !held_remote) begin
      hreadyout_next = 1'b0;
      hresp_next     = 1'b1;
    end
    else if (stalled) begin
      hreadyout_next = 1'b0;
      if (request && acknowledge_sync) begin
        request_next = 1'b0;
        if (response_error) begin
          hresp_next = 1'b1;
        end
        else begin
          hreadyout_next  = 1'b1;
          hrdata_next     = held_write ? '0 : response_data;
          commit_accepted = held_write && held_word == WORD_COMMIT;
        end
      end
      else if (clk_in_reset_sync) begin
        request_next = 1'b0;
        hresp_next   = 1'b1;
      end
      else if (!request && settled && !acknowledge_sync) begin
        request_next = 1'b1;
        issue        = 1'b1;
      end
    end
    else if (address_phase) begin
      if (bus_local) begin
        if (!ahb_hwrite)
          hrdata_next = bus_word[0] ? config_value : status_value;
      end
      else begin
        hreadyout_next = 1'b0;
        hresp_next     = !bus_remote;
      end
    end
  end

  always_ff @(posedge hclk) begin
    ahb_hreadyout <= hreadyout_next;
    ahb_hresp     <= hresp_next;
    ahb_hrdata    <= hrdata_next;
  end

  // Crossing request
  always_ff @(posedge hclk) begin
    if (hclk_reset)
      request <= 1'b0;
    else
      request <= request_next;
  end

  always_ff @(posedge hclk) begin
    if (issue) begin
      request_address <= held_word;
      request_write   <= held_write;
      request_data    <= ahb_hwdata;
    end
  end

  // After an hclk reset, an acknowledge for a request that the reset cut may
  // still be on its way through the synchronizers. We wait until the
  // acknowledge has been low for seven cycles before the first request, so
  // a stale one cannot complete a new transfer.
  assign settled = settle == 3'd7;

  always_ff @(posedge hclk) begin
    if (hclk_reset)
      settle <= '0;
    else if (!settled && acknowledge_sync)
      settle <= '0;
    else if (!settled)
      settle <= settle + 3'd1;
  end

  // STATUS
  assign status_write = held_valid
                     && ahb_hreadyout
                     && !ahb_hresp
                     && held_local
                     && held_write
                     && held_word == WORD_STATUS;

  always_ff @(posedge hclk) begin
    if (hclk_reset)
      clk_reset_seen <= 1'b0;
    else if (clk_in_reset_sync)
      clk_reset_seen <= 1'b1;
    else if (status_write && ahb_hwdata[1])
      clk_reset_seen <= 1'b0;
  end

  // Running and cut
  // The running bit is set when the COMMIT write completes and cleared when
  // the clk side's commit report falls or its reset is seen. The report
  // rises a cycle before the acknowledge and stays high through a clk reset,
  // so a commit cut by a reset always shows the reset here first, and the
  // cut bit is set.
  always_ff @(posedge hclk) begin
    if (hclk_reset)
      commit_running <= 1'b0;
    else if (commit_accepted)
      commit_running <= 1'b1;
    else if (clk_in_reset_sync || !commit_report_sync)
      commit_running <= 1'b0;
  end

  always_ff @(posedge hclk) begin
    if (hclk_reset)
      commit_cut <= 1'b0;
    else if (commit_running && clk_in_reset_sync)
      commit_cut <= 1'b1;
    else if (status_write && ahb_hwdata[2])
      commit_cut <= 1'b0;
  end

endmodule
