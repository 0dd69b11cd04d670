module wfu_seed_fetch (
  input  logic       clk,
  input  logic       reset,
  input  logic       start,
  input  logic       start_patch_odd,
  input  logic [4:0] start_first_count,
  input  logic       start_first_parity,
  input  logic [4:0] start_last_count,
  input  logic       start_last_parity,
  input  logic       rows_complete,
  output logic       request_valid,
  output logic [7:0] request_address,
  input  logic       request_ready,
  input  logic       read_valid,
  input  logic [6:0] read_data,
  output logic       seed_valid,
  output logic [3:0] seed_x,
  output logic [2:0] seed_y,
  output logic [5:0] seed_t,
  output logic       first_loaded,
  output logic       last_loaded,
  output logic       seeds_done
);

  localparam logic SIDE_LEFT = 1'b0;
  localparam logic SIDE_RIGHT = 1'b1;

  // seeds at the left and right end of a sink window
  localparam logic [5:0] FIRST_SEED_T = 6'd0;
  localparam logic [5:0] LAST_SEED_T = 6'd31;

  logic       last_stage;
  logic [4:0] requests_left;
  logic [4:0] seeds_left;
  logic [4:0] last_count;
  logic       last_parity;
  logic       taken;
  logic       start_last;

  assign taken = request_valid && request_ready;
  assign first_loaded = last_stage || (seeds_left == 5'd0);
  assign last_loaded = last_stage && (seeds_left == 5'd0);
  assign start_last = !last_stage && (seeds_left == 5'd0) && rows_complete;

  always_ff @(posedge clk) begin
    if (reset) begin
      last_stage <= 1'b1;
      request_valid <= 1'b0;
      requests_left <= 5'd0;
      seeds_left <= 5'd0;
      seeds_done <= 1'b0;
    end else if (start) begin
      last_stage <= 1'b0;
      request_valid <= start_first_count != 5'd0;
      requests_left <= start_first_count;
      seeds_left <= start_first_count;
      seeds_done <= (start_first_count == 5'd0) && (start_last_count == 5'd0);
    end else if (start_last) begin
      last_stage <= 1'b1;
      request_valid <= last_count != 5'd0;
      requests_left <= last_count;
      seeds_left <= last_count;
      seeds_done <= 1'b0;
    end else begin
      if (taken) begin
        request_valid <= requests_left != 5'd1;
        requests_left <= requests_left - 5'd1;
      end
      seeds_left <= seeds_left - 5'(read_valid);
      seeds_done <= taken && (requests_left == 5'd1) && (last_stage || (last_count == 5'd0));
    end
  end

  // slot (first parity, right) ahead of the rows, (last parity, left) behind them
  always_ff @(posedge clk) begin
    if (start) begin
      last_count <= start_last_count;
      last_parity <= start_last_parity;
      request_address <= {start_patch_odd, start_first_parity, SIDE_RIGHT, 5'd0};
    end else if (start_last) begin
      request_address[6:0] <= {last_parity, SIDE_LEFT, 5'd0};
    end else if (taken) begin
      request_address[4:0] <= request_address[4:0] + 5'd1;
    end
  end

  assign seed_valid = read_valid;
  assign seed_x = read_data[3:0];
  assign seed_y = read_data[6:4];
  assign seed_t = last_stage ? LAST_SEED_T : FIRST_SEED_T;

endmodule
