module wfu_defect_list
  import wfu_pkg::*;
(
  input  logic                             clk,
  input  logic                             reset,
  input  logic                             start,
  input  logic                             append_valid,
  input  logic [3:0]                       append_x,
  input  logic [2:0]                       append_y,
  input  logic [5:0]                       append_t,
  output logic [WINDOW_DEFECTS-1:0][3:0]   entry_x,
  output logic [WINDOW_DEFECTS-1:0][2:0]   entry_y,
  output logic [WINDOW_DEFECTS-1:0][5:0]   entry_t,
  output logic [5:0]                       count,
  output logic                             full,
  output logic                             overflow,
  output logic                             pending
);

  logic [4:0] pending_index;
  logic [3:0] pending_x;
  logic [2:0] pending_y;
  logic [5:0] pending_t;

  assign full = count == 6'(WINDOW_DEFECTS);

  // the count runs one cycle ahead of the write
  always_ff @(posedge clk) begin
    if (reset) begin
      count <= 6'd0;
      overflow <= 1'b0;
      pending <= 1'b0;
    end else if (start) begin
      count <= 6'd0;
      overflow <= 1'b0;
      pending <= 1'b0;
    end else begin
      pending <= append_valid && !full;
      if (append_valid && !full) begin
        count <= count + 6'd1;
      end
      if (append_valid && full) begin
        overflow <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    pending_index <= count[4:0];
    pending_x <= append_x;
    pending_y <= append_y;
    pending_t <= append_t;
  end

  always_ff @(posedge clk) begin
    if (pending) begin
      entry_x[pending_index] <= pending_x;
      entry_y[pending_index] <= pending_y;
      entry_t[pending_index] <= pending_t;
    end
  end

endmodule
