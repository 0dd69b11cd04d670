module wfu_handshake (
  input  logic        fab_clk,
  input  logic        fab_reset,
  input  logic        fab_core_reset,
  input  logic        fab_start,
  output logic        fab_request,
  output logic        fab_acknowledge,
  output logic [31:0] fab_response,
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        core_fab_reset,
  output logic        core_access,
  input  logic [31:0] core_response
);

  logic        core_request;
  logic        request_seen;
  logic        acknowledge;
  logic [31:0] response;

  // fabric half
  always_ff @(posedge fab_clk) begin
    if (fab_reset || fab_core_reset) begin
      fab_request <= 1'b0;
    end else if (fab_request) begin
      fab_request <= !fab_acknowledge;
    end else begin
      fab_request <= fab_start && !fab_acknowledge;
    end
  end

  wfu_sync u_acknowledge_sync (
    .clk(fab_clk),
    .data_async(acknowledge),
    .data(fab_acknowledge)
  );

  assign fab_response = response;

  // core half
  wfu_sync u_request_sync (
    .clk(core_clk),
    .data_async(fab_request),
    .data(core_request)
  );

  assign core_access = core_request && !request_seen && !core_reset && !core_fab_reset;

  // request_seen follows the request through a core reset, so a request that
  // was abandoned with ERROR is not taken as new when the reset ends
  always_ff @(posedge core_clk) begin
    if (core_fab_reset) begin
      request_seen <= 1'b0;
    end else begin
      request_seen <= core_request;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset || core_fab_reset) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= core_request && (acknowledge || !request_seen);
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_access) begin
      response <= core_response;
    end
  end

endmodule
