module wfu_regs (
  input  logic        fab_clk,
  input  logic        fab_rst_n,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  // htrans[0] only tells SEQ from NONSEQ and BUSY from IDLE, which are answered alike
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  // no register has a writable field outside bits 15:8 and 2:0
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] ahb_hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic        irq,
  input  logic [2:0]  pending,
  input  logic        core_reset,
  output logic        access_start,
  output logic        access_write,
  output logic [3:0]  access_index,
  output logic [10:0] access_wdata,
  input  logic        access_request,
  input  logic        access_acknowledge,
  input  logic [31:0] access_response
);

  localparam logic [31:0] ID_VALUE = 32'h5746_5501;

  // word index within the lowest 64 bytes
  localparam logic [3:0] INDEX_ID = 4'd0;
  localparam logic [3:0] INDEX_CTRL = 4'd1;
  localparam logic [3:0] INDEX_STATUS = 4'd2;
  localparam logic [3:0] INDEX_IRQ_STATUS = 4'd3;
  localparam logic [3:0] INDEX_IRQ_ENABLE = 4'd4;
  localparam logic [3:0] INDEX_COMMAND = 4'd5;
  localparam logic [3:0] INDEX_OVERFLOW_COUNT = 4'd8;
  localparam logic [3:0] INDEX_TAG_ERRORS = 4'd9;
  localparam logic [3:0] INDEX_SEQUENCE_ERRORS = 4'd10;
  localparam logic [3:0] INDEX_WINDOW_COUNT = 4'd11;

  logic        fab_reset;
  logic        core_wait;
  logic        error_first;
  logic        address_phase;
  logic        transfer;
  logic        size_error;
  logic        low_block;
  logic [3:0]  index;
  logic        core_target;
  logic        core_start;
  logic        enable_write;
  logic [2:0]  irq_enable;
  logic [31:0] fabric_data;

  assign fab_reset = !fab_rst_n;

  // address phase
  assign error_first = ahb_hresp && !ahb_hreadyout;
  assign address_phase = !core_wait && !error_first;
  assign transfer = ahb_hsel && ahb_hready && ahb_htrans[1];
  assign size_error = ahb_hsize != 3'd2 || ahb_haddr[1:0] != 2'd0;
  assign low_block = ahb_haddr[11:6] == 6'd0;
  assign index = ahb_haddr[5:2];

  // core registers, and the write side of IRQ_STATUS
  always_comb begin
    case (index)
      INDEX_CTRL,
      INDEX_STATUS,
      INDEX_COMMAND,
      INDEX_OVERFLOW_COUNT,
      INDEX_TAG_ERRORS,
      INDEX_SEQUENCE_ERRORS,
      INDEX_WINDOW_COUNT: core_target = low_block;
      INDEX_IRQ_STATUS: core_target = low_block && ahb_hwrite;
      default: core_target = 1'b0;
    endcase
  end

  assign core_start = address_phase && transfer && !size_error && core_target && !core_reset;

  // fabric read data, with a write in its data phase forwarded
  always_comb begin
    fabric_data = '0;
    if (low_block) begin
      case (index)
        INDEX_ID: fabric_data = ID_VALUE;
        INDEX_IRQ_STATUS: fabric_data[2:0] = pending;
        INDEX_IRQ_ENABLE: fabric_data[2:0] = enable_write ? ahb_hwdata[2:0] : irq_enable;
        default: fabric_data = '0;
      endcase
    end
  end

  // response registers
  always_ff @(posedge fab_clk) begin
    if (fab_reset) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      ahb_hrdata <= '0;
      core_wait <= 1'b0;
      enable_write <= 1'b0;
    end else if (core_wait) begin
      if (core_reset) begin
        ahb_hresp <= 1'b1;
        core_wait <= 1'b0;
      end else if (access_request && access_acknowledge) begin
        ahb_hreadyout <= 1'b1;
        ahb_hrdata <= access_write ? '0 : access_response;
        core_wait <= 1'b0;
      end
    end else if (error_first) begin
      ahb_hreadyout <= 1'b1;
    end else begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      ahb_hrdata <= '0;
      enable_write <= 1'b0;
      if (transfer) begin
        if (size_error || (core_target && core_reset)) begin
          ahb_hreadyout <= 1'b0;
          ahb_hresp <= 1'b1;
        end else if (core_target) begin
          ahb_hreadyout <= 1'b0;
          core_wait <= 1'b1;
        end else if (ahb_hwrite) begin
          enable_write <= low_block && index == INDEX_IRQ_ENABLE;
        end else begin
          ahb_hrdata <= fabric_data;
        end
      end
    end
  end

  // core access, held stable while the request is up
  always_ff @(posedge fab_clk) begin
    if (core_start) begin
      access_write <= ahb_hwrite;
      access_index <= index;
    end
    // only the writable fields cross: patch_enable above bits 2:0
    if (core_wait && !access_request) begin
      access_wdata <= {ahb_hwdata[15:8], ahb_hwdata[2:0]};
    end
  end

  assign access_start = core_wait;

  // interrupt
  always_ff @(posedge fab_clk) begin
    if (fab_reset) begin
      irq_enable <= '0;
      irq <= 1'b0;
    end else begin
      if (enable_write) begin
        irq_enable <= ahb_hwdata[2:0];
      end
      irq <= |(pending & irq_enable);
    end
  end

endmodule
