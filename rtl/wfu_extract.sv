module wfu_extract
  import wfu_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              start,
  input  logic [5:0]                        start_first_t,
  input  logic [5:0]                        start_row_count,
  input  logic                              enable,
  input  logic                              list_full,
  input  logic                              row_valid,
  input  logic [GRID_Y-1:0][GRID_X-1:0]     row_data,
  output logic                              row_finished,
  output logic                              rows_complete,
  output logic                              defect_valid,
  output logic [3:0]                        defect_x,
  output logic [2:0]                        defect_y,
  output logic [5:0]                        defect_t
);

  logic                          head_valid;
  logic [GRID_Y-1:0][GRID_X-1:0] head_row;
  logic                          tail_valid;
  logic [GRID_Y-1:0][GRID_X-1:0] tail_row;
  logic [5:0]                    row_t;
  logic [5:0]                    rows_left;

  logic [GRID_Y-1:0]             line_any;
  logic [GRID_Y-1:0]             line_first;
  logic [GRID_Y-1:0]             line_more;
  logic [GRID_Y-1:0][GRID_X-1:0] line_cleared;
  logic [GRID_X-1:0]             selected;
  logic                          more;
  logic                          busy;
  logic                          head_free;

  // lowest set bit of the head row, in y then x
  always_comb begin
    logic seen;
    seen = 1'b0;
    selected = '0;
    defect_y = '0;
    for (int y = 0; y < GRID_Y; y++) begin
      line_cleared[y] = head_row[y] & (head_row[y] - GRID_X'(1));
      line_any[y] = |head_row[y];
      line_more[y] = |line_cleared[y];
      line_first[y] = line_any[y] && !seen;
      seen = seen || line_any[y];
      if (line_first[y]) begin
        selected = head_row[y];
        defect_y = 3'(y);
      end
    end
    defect_x = '0;
    for (int x = GRID_X - 1; x >= 0; x--) begin
      if (selected[x]) begin
        defect_x = 4'(x);
      end
    end
  end

  assign more = |(line_any & ~line_first) || |(line_more & line_first);
  assign busy = enable && head_valid;
  assign defect_valid = busy && |line_any;
  assign defect_t = row_t;

  // a full list turns every remaining row into one cycle
  assign row_finished = busy && (list_full || !more);
  assign head_free = !head_valid || row_finished;

  // two-row buffer, the head is cleared bit by bit
  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else if (head_free) begin
      head_valid <= tail_valid || row_valid;
      tail_valid <= tail_valid && row_valid;
    end else if (row_valid) begin
      tail_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (head_free) begin
      if (tail_valid) begin
        head_row <= tail_row;
      end else begin
        head_row <= row_data;
      end
    end else if (busy) begin
      for (int y = 0; y < GRID_Y; y++) begin
        if (line_first[y]) begin
          head_row[y] <= line_cleared[y];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (row_valid && !(head_free && !tail_valid)) begin
      tail_row <= row_data;
    end
  end

  // window time of the head row
  always_ff @(posedge clk) begin
    if (reset) begin
      rows_left <= 6'd0;
    end else if (start) begin
      rows_left <= start_row_count;
    end else if (row_finished) begin
      rows_left <= rows_left - 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      row_t <= start_first_t;
    end else if (row_finished) begin
      row_t <= row_t + 6'd1;
    end
  end

  assign rows_complete = rows_left == 6'd0;

endmodule
