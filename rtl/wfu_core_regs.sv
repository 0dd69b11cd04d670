module wfu_core_regs (
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        access,
  input  logic        access_write,
  input  logic [3:0]  access_index,
  input  logic [10:0] access_wdata,
  output logic [31:0] access_response,
  output logic        ctrl_enable,
  output logic [7:0]  ctrl_patch_enable,
  output logic [2:0]  pending,
  input  logic        event_overflow,
  input  logic        event_tag_error,
  input  logic        event_sequence_error,
  input  logic        event_window,
  input  logic [3:0]  status_engine_busy,
  input  logic [7:0]  status_stream_open,
  input  logic        status_ingest_holding
);

  localparam logic [3:0] INDEX_CTRL = 4'd1;
  localparam logic [3:0] INDEX_STATUS = 4'd2;
  localparam logic [3:0] INDEX_IRQ_STATUS = 4'd3;
  localparam logic [3:0] INDEX_COMMAND = 4'd5;
  localparam logic [3:0] INDEX_OVERFLOW_COUNT = 4'd8;
  localparam logic [3:0] INDEX_TAG_ERRORS = 4'd9;
  localparam logic [3:0] INDEX_SEQUENCE_ERRORS = 4'd10;
  localparam logic [3:0] INDEX_WINDOW_COUNT = 4'd11;

  // counters in register order: overflow, tag, sequence, window
  localparam int NUM_COUNTERS = 4;

  logic                         ctrl_write;
  logic                         counter_clear;
  logic [2:0]                   pending_clear;
  logic [2:0]                   pending_set;
  logic [NUM_COUNTERS-1:0]      counter_event;
  logic [NUM_COUNTERS-1:0][31:0] counter;

  // write strobes
  assign ctrl_write = access && access_write && access_index == INDEX_CTRL;
  assign counter_clear = access && access_write && access_index == INDEX_COMMAND && access_wdata[0];
  assign pending_clear = access && access_write && access_index == INDEX_IRQ_STATUS ? access_wdata[2:0] : 3'd0;

  // control
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      ctrl_enable <= 1'b1;
      ctrl_patch_enable <= 8'hff;
    end else if (ctrl_write) begin
      ctrl_enable <= access_wdata[0];
      ctrl_patch_enable <= access_wdata[10:3];
    end
  end

  // pending bits: an event wins over the clear of its bit
  assign pending_set = {event_sequence_error, event_tag_error, event_overflow};

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      pending <= 3'd0;
    end else begin
      pending <= (pending & ~pending_clear) | pending_set;
    end
  end

  // saturating counters: a clear wins over an event
  assign counter_event = {event_window, event_sequence_error, event_tag_error, event_overflow};

  always_ff @(posedge core_clk) begin
    for (int i = 0; i < NUM_COUNTERS; i++) begin
      if (core_reset || counter_clear) begin
        counter[i] <= '0;
      end else if (counter_event[i] && counter[i] != '1) begin
        counter[i] <= counter[i] + 32'd1;
      end
    end
  end

  // read data
  always_comb begin
    case (access_index)
      INDEX_CTRL: access_response = {16'd0, ctrl_patch_enable, 7'd0, ctrl_enable};
      INDEX_STATUS: access_response = {15'd0, status_ingest_holding, status_stream_open, 4'd0, status_engine_busy};
      INDEX_OVERFLOW_COUNT: access_response = counter[0];
      INDEX_TAG_ERRORS: access_response = counter[1];
      INDEX_SEQUENCE_ERRORS: access_response = counter[2];
      INDEX_WINDOW_COUNT: access_response = counter[3];
      default: access_response = '0;
    endcase
  end

endmodule
