module wfu_control (
  input  logic        fab_clk,
  input  logic        fab_rst_n,
  input  logic        core_clk,
  input  logic        core_reset,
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
  output logic        irq,
  output logic        ctrl_enable,
  output logic [7:0]  ctrl_patch_enable,
  input  logic        event_overflow,
  input  logic        event_tag_error,
  input  logic        event_sequence_error,
  input  logic        event_window,
  input  logic [3:0]  status_engine_busy,
  input  logic [7:0]  status_stream_open,
  input  logic        status_ingest_holding
);

  logic        fab_reset;
  logic        fab_core_reset;
  logic        core_fab_reset_n;
  logic        core_fab_reset;
  logic [2:0]  core_pending;
  logic [2:0]  fab_pending;
  logic        access_start;
  logic        access_request;
  logic        access_acknowledge;
  logic        access_write;
  logic [3:0]  access_index;
  logic [10:0] access_wdata;
  logic [31:0] fab_response;
  logic        core_access;
  logic [31:0] core_response;

  assign fab_reset = !fab_rst_n;

  // each reset into the other domain
  wfu_sync u_fab_core_reset_sync (
    .clk(fab_clk),
    .data_async(core_reset),
    .data(fab_core_reset)
  );

  wfu_sync u_core_fab_reset_sync (
    .clk(core_clk),
    .data_async(fab_rst_n),
    .data(core_fab_reset_n)
  );

  assign core_fab_reset = !core_fab_reset_n;

  // pending bits into the fabric domain
  wfu_sync u_overflow_sync (
    .clk(fab_clk),
    .data_async(core_pending[0]),
    .data(fab_pending[0])
  );

  wfu_sync u_tag_error_sync (
    .clk(fab_clk),
    .data_async(core_pending[1]),
    .data(fab_pending[1])
  );

  wfu_sync u_sequence_error_sync (
    .clk(fab_clk),
    .data_async(core_pending[2]),
    .data(fab_pending[2])
  );

  wfu_regs u_regs (
    .fab_clk(fab_clk),
    .fab_rst_n(fab_rst_n),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .irq(irq),
    .pending(fab_pending),
    .core_reset(fab_core_reset),
    .access_start(access_start),
    .access_write(access_write),
    .access_index(access_index),
    .access_wdata(access_wdata),
    .access_request(access_request),
    .access_acknowledge(access_acknowledge),
    .access_response(fab_response)
  );

  wfu_handshake u_handshake (
    .fab_clk(fab_clk),
    .fab_reset(fab_reset),
    .fab_core_reset(fab_core_reset),
    .fab_start(access_start),
    .fab_request(access_request),
    .fab_acknowledge(access_acknowledge),
    .fab_response(fab_response),
    .core_clk(core_clk),
    .core_reset(core_reset),
    .core_fab_reset(core_fab_reset),
    .core_access(core_access),
    .core_response(core_response)
  );

  wfu_core_regs u_core_regs (
    .core_clk(core_clk),
    .core_reset(core_reset),
    .access(core_access),
    .access_write(access_write),
    .access_index(access_index),
    .access_wdata(access_wdata),
    .access_response(core_response),
    .ctrl_enable(ctrl_enable),
    .ctrl_patch_enable(ctrl_patch_enable),
    .pending(core_pending),
    .event_overflow(event_overflow),
    .event_tag_error(event_tag_error),
    .event_sequence_error(event_sequence_error),
    .event_window(event_window),
    .status_engine_busy(status_engine_busy),
    .status_stream_open(status_stream_open),
    .status_ingest_holding(status_ingest_holding)
  );

endmodule
