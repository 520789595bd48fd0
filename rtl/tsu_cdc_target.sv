// Clock-side end of the register crossing

module tsu_cdc_target (
  input  logic        clk,
  input  logic        clk_reset,
  input  logic        hold,
  input  logic        request,
  input  logic [4:0]  request_address,
  input  logic        request_write,
  input  logic [31:0] request_data,
  output logic        access_valid,
  output logic [4:0]  access_address,
  output logic        access_write,
  output logic [31:0] access_data,
  output logic        acknowledge,
  output logic        busy
);

  logic request_sync;
  logic request_seen_low;
  logic respond;
  logic start;

  tsu_sync u_request_sync (
    .clk      (clk),
    .async_in (request),
    .sync_out (request_sync)
  );

  assign busy  = access_valid || respond || acknowledge;
  assign start = request_sync && request_seen_low && !busy && !hold;

  // A request still high from before a clk reset is not taken
  always_ff @(posedge clk) begin
    if (clk_reset)
      request_seen_low <= 1'b0;
    else if (!request_sync)
      request_seen_low <= 1'b1;
  end

  // Access, response, acknowledge
  always_ff @(posedge clk) begin
    if (clk_reset) begin
      access_valid <= 1'b0;
      respond      <= 1'b0;
    end
    else begin
      access_valid <= start;
      respond      <= access_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (clk_reset)
      acknowledge <= 1'b0;
    else if (respond)
      acknowledge <= 1'b1;
    else if (!request_sync)
      acknowledge <= 1'b0;
  end

  // Held fields, taken once
  always_ff @(posedge clk) begin
    if (start) begin
      access_address <= request_address;
      access_write   <= request_write;
      access_data    <= request_data;
    end
  end

endmodule
