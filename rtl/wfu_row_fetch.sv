module wfu_row_fetch (
  input  logic       clk,
  input  logic       reset,
  input  logic       start,
  input  logic [2:0] start_patch,
  input  logic [3:0] start_slot,
  input  logic [3:0] start_offset,
  input  logic [5:0] start_row_count,
  input  logic       row_finished,
  output logic       row_request_valid,
  output logic [2:0] row_request_bank,
  output logic [7:0] row_request_address,
  input  logic       row_request_ready,
  output logic       rows_done
);

  // two rows of buffer space behind the crossbar
  localparam logic [1:0] BUFFER_ROWS = 2'd2;

  logic [6:0] patch_base;
  logic [3:0] offset;
  logic [5:0] rows_left;
  logic [1:0] rows_held;
  logic       taken;
  logic [5:0] rows_left_after;
  logic       present;
  logic [6:0] start_base;

  assign taken = row_request_valid && row_request_ready;
  assign rows_left_after = rows_left - 6'(taken);

  // a buffer slot is reserved for every row from its request until its extraction ends
  assign present = (!row_request_valid || taken) && (rows_left_after != 6'd0) && (rows_held < BUFFER_ROWS);

  assign start_base = {start_patch, 4'b0000} - 7'(start_patch);

  always_ff @(posedge clk) begin
    if (reset) begin
      row_request_valid <= 1'b0;
      rows_left <= 6'd0;
      rows_held <= 2'd0;
      rows_done <= 1'b0;
    end else if (start) begin
      row_request_valid <= start_row_count != 6'd0;
      rows_left <= start_row_count;
      rows_held <= 2'(start_row_count != 6'd0);
      rows_done <= 1'b0;
    end else begin
      row_request_valid <= (row_request_valid && !taken) || present;
      rows_left <= rows_left_after;
      rows_held <= rows_held - 2'(row_finished) + 2'(present);
      rows_done <= taken && (rows_left == 6'd1);
    end
  end

  // address of the presented row
  always_ff @(posedge clk) begin
    if (start) begin
      patch_base <= start_base;
      offset <= start_offset;
      row_request_bank <= start_slot[2:0];
      row_request_address <= {start_slot[3], start_base + 7'(start_offset)};
    end else if (taken) begin
      if (offset == 4'd14) begin
        offset <= 4'd0;
        {row_request_address[7], row_request_bank} <= {row_request_address[7], row_request_bank} + 4'd1;
        row_request_address[6:0] <= patch_base;
      end else begin
        offset <= offset + 4'd1;
        row_request_address[6:0] <= row_request_address[6:0] + 7'd1;
      end
    end
  end

endmodule
