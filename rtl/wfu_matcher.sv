module wfu_matcher
  import wfu_pkg::*;
(
  input  logic                             clk,
  input  logic                             reset,
  input  logic                             start,
  input  logic [5:0]                       count,
  input  logic                             left_open,
  input  logic                             right_open,
  input  logic [WINDOW_DEFECTS-1:0][3:0]   entry_x,
  input  logic [WINDOW_DEFECTS-1:0][2:0]   entry_y,
  input  logic [WINDOW_DEFECTS-1:0][5:0]   entry_t,
  input  logic [4:0]                       read_index,
  output logic [3:0]                       read_x,
  output logic [2:0]                       read_y,
  output logic [5:0]                       read_t,
  output logic                             read_partner_boundary,
  output logic [4:0]                       read_partner_index,
  output logic                             done
);

  localparam int N = WINDOW_DEFECTS;

  logic                active;
  logic [N-1:0]        matched;
  logic [N-1:0]        partner_boundary;
  logic [N-1:0][4:0]   partner_index;
  logic [5:0]          sweep_next;

  // broadcast stage
  logic                broadcast_valid;
  logic [4:0]          broadcast_index;
  logic [3:0]          broadcast_x;
  logic [2:0]          broadcast_y;
  logic [5:0]          broadcast_t;

  // distance stage
  logic                distance_valid;
  logic [4:0]          distance_index;
  logic [N-1:0]        lane_far;
  logic [N-1:0][2:0]   lane_distance;
  logic [2:0]          boundary_distance;

  // nearest stage
  logic                nearest_valid;
  logic [4:0]          nearest_index;
  logic [4:0]          nearest_partner;
  logic                nearest_boundary;

  logic [N-1:0]        eligible;
  logic                select_valid;
  logic [4:0]          select_index;
  logic [4:0]          list_select;
  logic                pipeline_empty;
  logic                searching;

  logic [N-1:0]        next_far;
  logic [N-1:0][2:0]   next_distance;
  logic [2:0]          next_boundary;

  logic [7:0]          reach;
  logic [2:0]          nearest_distance;
  logic [N-1:0]        nearest_lane;
  logic [4:0]          next_partner;

  logic [4:0]          partner_select;
  logic                resolve;
  logic                mutual;

  // next unmatched entry of the sweep
  always_comb begin
    for (int i = 0; i < N; i++) begin
      eligible[i] = !matched[i] && (6'(i) >= sweep_next);
    end
    select_index = '0;
    for (int i = N - 1; i >= 0; i--) begin
      if (eligible[i]) begin
        select_index = 5'(i);
      end
    end
  end

  assign select_valid = active && |eligible;
  assign pipeline_empty = !broadcast_valid && !distance_valid && !nearest_valid;
  assign done = active && pipeline_empty && &matched;
  assign searching = active && !done;

  // the read ports serve the record writer from the cycle of done on
  assign list_select = searching ? select_index : read_index;
  assign read_x = entry_x[list_select];
  assign read_y = entry_y[list_select];
  assign read_t = entry_t[list_select];

  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
      broadcast_valid <= 1'b0;
      distance_valid <= 1'b0;
      nearest_valid <= 1'b0;
    end else begin
      active <= start || (active && !done);
      broadcast_valid <= select_valid;
      distance_valid <= broadcast_valid;
      nearest_valid <= distance_valid;
    end
  end

  // the next sweep waits for the last resolve of this one; starting it on stale flags can
  // leave a sweep without a match, and the bound of one match per sweep is then lost
  always_ff @(posedge clk) begin
    if (start) begin
      sweep_next <= 6'd0;
    end else if (select_valid) begin
      sweep_next <= 6'(select_index) + 6'd1;
    end else if (!broadcast_valid && !distance_valid) begin
      sweep_next <= 6'd0;
    end
  end

  always_ff @(posedge clk) begin
    broadcast_index <= select_index;
    broadcast_x <= read_x;
    broadcast_y <= read_y;
    broadcast_t <= read_t;
  end

  // distances to the broadcast entry, saturated above the longest boundary edge
  always_comb begin
    for (int i = 0; i < N; i++) begin
      logic [3:0] dx;
      logic [2:0] dy;
      logic [5:0] dt;
      logic [4:0] sum;
      dx = (entry_x[i] > broadcast_x) ? entry_x[i] - broadcast_x : broadcast_x - entry_x[i];
      dy = (entry_y[i] > broadcast_y) ? entry_y[i] - broadcast_y : broadcast_y - entry_y[i];
      dt = (entry_t[i] > broadcast_t) ? entry_t[i] - broadcast_t : broadcast_t - entry_t[i];
      sum = 5'(dx) + 5'(dy) + 5'(dt[2:0]);
      next_far[i] = matched[i] || (5'(i) == broadcast_index) || (dt > 6'd7) || (sum > 5'd7);
      next_distance[i] = sum[2:0];
    end
  end

  always_comb begin
    logic [3:0] spatial;
    logic [6:0] nearest_edge;
    spatial = (broadcast_x < 4'd7) ? broadcast_x + 4'd1 : 4'd14 - broadcast_x;
    nearest_edge = 7'(spatial);
    if (left_open && (7'(broadcast_t) + 7'd1 < nearest_edge)) begin
      nearest_edge = 7'(broadcast_t) + 7'd1;
    end
    if (right_open && (7'd45 - 7'(broadcast_t) < nearest_edge)) begin
      nearest_edge = 7'd45 - 7'(broadcast_t);
    end
    next_boundary = nearest_edge[2:0];
  end

  always_ff @(posedge clk) begin
    distance_index <= broadcast_index;
    lane_far <= next_far;
    lane_distance <= next_distance;
    boundary_distance <= next_boundary;
  end

  // nearest lane, lowest index on equal distance
  always_comb begin
    for (int v = 0; v < 8; v++) begin
      reach[v] = 1'b0;
      for (int i = 0; i < N; i++) begin
        reach[v] = reach[v] || (!lane_far[i] && (lane_distance[i] <= 3'(v)));
      end
    end
    nearest_distance = 3'd7;
    for (int v = 6; v >= 0; v--) begin
      if (reach[v]) begin
        nearest_distance = 3'(v);
      end
    end
    for (int i = 0; i < N; i++) begin
      nearest_lane[i] = !lane_far[i] && (lane_distance[i] == nearest_distance);
    end
    next_partner = '0;
    for (int i = N - 1; i >= 0; i--) begin
      if (nearest_lane[i]) begin
        next_partner = 5'(i);
      end
    end
  end

  // a defect edge wins a tie against the boundary edge
  always_ff @(posedge clk) begin
    nearest_index <= distance_index;
    nearest_partner <= next_partner;
    nearest_boundary <= !reach[boundary_distance];
  end

  // resolve a boundary edge or a mutual pair
  // a partner stored in an earlier sweep still proves a mutual pair, because the set of
  // candidates only shrinks, as long as both ends are still unmatched
  assign partner_select = searching ? nearest_partner : read_index;
  assign read_partner_boundary = partner_boundary[partner_select];
  assign read_partner_index = partner_index[partner_select];
  assign resolve = nearest_valid && !matched[nearest_index];
  assign mutual = !read_partner_boundary && (read_partner_index == nearest_index) && !matched[nearest_partner];

  always_ff @(posedge clk) begin
    if (start) begin
      for (int i = 0; i < N; i++) begin
        matched[i] <= 6'(i) >= count;
      end
      partner_boundary <= '1;
    end else if (resolve) begin
      partner_boundary[nearest_index] <= nearest_boundary;
      partner_index[nearest_index] <= nearest_partner;
      if (nearest_boundary || mutual) begin
        matched[nearest_index] <= 1'b1;
      end
      if (!nearest_boundary && mutual) begin
        matched[nearest_partner] <= 1'b1;
      end
    end
  end

endmodule
