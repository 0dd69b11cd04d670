module wfu_record_writer
  import wfu_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         start,
  input  logic [2:0]   patch,
  input  logic [1:0]   kind,
  input  logic [7:0]   window_index,
  input  logic [11:0]  base_round,
  input  logic [5:0]   commit_low,
  input  logic [5:0]   commit_high,
  input  logic [11:0]  first_commit_round,
  input  logic [11:0]  last_commit_round,
  input  logic         export_parity,
  input  logic [2:0]   record_slot,
  input  logic [5:0]   count,
  input  logic         overflow,
  input  logic [11:0]  cycles,
  output logic [4:0]   read_index,
  input  logic [3:0]   list_x,
  input  logic [2:0]   list_y,
  input  logic [5:0]   list_t,
  input  logic         list_partner_boundary,
  input  logic [4:0]   list_partner_index,
  output logic         record_write,
  output logic [7:0]   record_address,
  output logic [63:0]  record_data,
  output logic         export_valid,
  output logic [7:0]   export_address,
  output logic [31:0]  export_data,
  input  logic         export_ready,
  output logic         window_done,
  output window_done_t done_info
);

  logic        scanning;
  logic        second;
  logic        next_second;
  logic [5:0]  next_scan_index;
  logic [4:0]  next_partner;
  logic [3:0]  read_x;
  logic [2:0]  read_y;
  logic [5:0]  read_t;
  logic        read_partner_boundary;
  logic [4:0]  read_partner_index;
  logic [5:0]  scan_index;
  logic [3:0]  held_x;
  logic [2:0]  held_y;
  logic [5:0]  held_t;
  logic [4:0]  held_partner;
  logic [5:0]  record_count;
  logic [4:0]  export_left_count;
  logic [4:0]  export_right_count;

  logic        source;
  logic        read_committed;
  logic        scan_end;
  logic        emit_boundary;
  logic        go_second;
  logic        crossing;
  logic        crossing_right;
  logic        emit_edge;
  logic        export_blocked;
  logic        advance;
  logic        emit_end;
  logic        emit_record;
  logic        emit_export;
  logic [1:0]  record_type;
  logic [58:0] record_body;
  logic        export_side;
  logic [4:0]  export_index;
  logic [3:0]  export_x;
  logic [2:0]  export_y;
  logic [5:0]  first_t;
  logic [5:0]  second_t;
  logic [11:0] first_round;
  logic [11:0] second_round;
  logic [3:0]  second_x;
  logic [2:0]  second_y;

  assign source = kind == KIND_SOURCE;
  assign read_committed = !source || ((read_t >= commit_low) && (read_t <= commit_high));
  assign scan_end = scan_index == count;

  // the list is read through a register, addressed by the next state
  assign next_second = !start && (go_second || (second && !advance));
  assign next_scan_index = start ? 6'd0 : scan_index + 6'(advance);
  assign next_partner = go_second ? read_partner_index : held_partner;
  assign read_index = next_second ? next_partner : next_scan_index[4:0];

  always_ff @(posedge clk) begin
    read_x <= list_x;
    read_y <= list_y;
    read_t <= list_t;
    read_partner_boundary <= list_partner_boundary;
    read_partner_index <= list_partner_index;
  end

  // first look at an entry, for its boundary record or its partner
  assign emit_boundary = scanning && !second && !scan_end && read_committed && read_partner_boundary;
  assign go_second = scanning && !second && !scan_end && read_committed && !read_partner_boundary
                     && (source || (6'(read_partner_index) > scan_index));

  // second look, at the partner, for an edge or a crossing
  assign crossing = source && !read_committed;
  assign crossing_right = read_t > commit_high;
  assign emit_edge = scanning && second && (crossing || (6'(held_partner) > scan_index));
  assign export_blocked = crossing && export_valid && !export_ready;
  assign advance = scanning && !scan_end && !(second && export_blocked) && !go_second;
  assign emit_end = scanning && !second && scan_end && !export_valid;
  assign emit_record = emit_boundary || (emit_edge && !export_blocked);
  assign emit_export = emit_edge && crossing && !export_blocked;

  assign first_t = second ? held_t : read_t;
  assign second_t = crossing ? (crossing_right ? commit_high : commit_low) : read_t;
  assign first_round = base_round + 12'(first_t);
  assign second_round = base_round + 12'(second_t);
  assign second_x = crossing ? held_x : read_x;
  assign second_y = crossing ? held_y : read_y;

  always_ff @(posedge clk) begin
    if (reset) begin
      scanning <= 1'b0;
      second <= 1'b0;
    end else begin
      scanning <= start || (scanning && !emit_end);
      second <= next_second;
    end
  end

  always_ff @(posedge clk) begin
    scan_index <= next_scan_index;
    held_partner <= next_partner;
  end

  always_ff @(posedge clk) begin
    if (go_second) begin
      held_x <= read_x;
      held_y <= read_y;
      held_t <= read_t;
    end
  end

  // records
  always_ff @(posedge clk) begin
    if (reset) begin
      record_write <= 1'b0;
    end else begin
      record_write <= emit_record || emit_end;
    end
  end

  // the address steps before each write, from one below the slot
  always_ff @(posedge clk) begin
    if (start) begin
      record_count <= 6'd0;
      record_address <= 8'(int'(record_slot) * RECORD_SLOT_ROWS - 1);
    end else begin
      if (emit_record) begin
        record_count <= record_count + 6'd1;
      end
      if (emit_record || emit_end) begin
        record_address <= record_address + 8'd1;
      end
    end
  end

  // the patch field is the window's own
  always_ff @(posedge clk) begin
    if (emit_end) begin
      {record_type, record_body} <= {RECORD_END, window_index, kind, record_count, overflow,
                                     first_commit_round, last_commit_round, cycles, 6'd0};
    end else if (second) begin
      {record_type, record_body} <= {RECORD_EDGE, held_x, held_y, first_round,
                                     second_x, second_y, second_round, 21'd0};
    end else begin
      {record_type, record_body} <= {RECORD_BOUNDARY, read_x, read_y, first_round,
                                     read_x >= 4'd7, 39'd0};
    end
  end

  assign record_data = {record_type, patch, record_body};

  // exports of crossing edges
  always_ff @(posedge clk) begin
    if (reset) begin
      export_valid <= 1'b0;
    end else if (emit_export) begin
      export_valid <= 1'b1;
    end else if (export_ready) begin
      export_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      export_left_count <= 5'd0;
      export_right_count <= 5'd0;
    end else if (emit_export) begin
      if (crossing_right) begin
        export_right_count <= export_right_count + 5'd1;
      end else begin
        export_left_count <= export_left_count + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (emit_export) begin
      export_index <= crossing_right ? export_right_count : export_left_count;
      export_side <= crossing_right;
      export_x <= held_x;
      export_y <= held_y;
    end
  end

  assign export_address = {patch[0], export_parity, export_side, export_index};
  assign export_data = {13'd0, export_side, window_index, patch, export_y, export_x};

  // end of window
  always_ff @(posedge clk) begin
    if (reset) begin
      window_done <= 1'b0;
    end else begin
      window_done <= emit_end;
    end
  end

  // every field holds still until the next window
  assign done_info = '{patch: patch, window_index: window_index, record_count: record_count,
                       overflow: overflow, export_left_count: export_left_count,
                       export_right_count: export_right_count};

endmodule
