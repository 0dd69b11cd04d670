module wfu_engine
  import wfu_pkg::*;
#(
  // verilator lint_off UNUSEDPARAM
  // every engine is built the same, the index only tells them apart in a netlist
  parameter int ENGINE_ID = 0
  // verilator lint_on UNUSEDPARAM
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         dispatch_valid,
  input  dispatch_t    dispatch,
  output logic         idle,
  output logic         rows_done,
  output logic         seeds_done,
  output logic         window_done,
  output window_done_t done_info,
  output logic         row_request_valid,
  output logic [2:0]   row_request_bank,
  output logic [7:0]   row_request_address,
  input  logic         row_request_ready,
  input  logic         row_valid,
  // verilator lint_off UNUSEDSIGNAL
  // bits 127:112 of a row are always zero
  input  logic [127:0] row_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic         boundary_request_valid,
  output logic         boundary_request_write,
  output logic [1:0]   boundary_request_bank,
  output logic [7:0]   boundary_request_address,
  output logic [31:0]  boundary_request_data,
  input  logic         boundary_request_ready,
  input  logic         boundary_read_valid,
  // verilator lint_off UNUSEDSIGNAL
  // a seed is placed by its x and y alone, the other fields name its source
  input  logic [31:0]  boundary_read_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic         record_write,
  output logic [7:0]   record_address,
  output logic [63:0]  record_data
);

  logic        gated_clk;
  logic        clock_enable;
  logic        start;
  logic        fetching;

  // window fields kept for matching and records
  logic [2:0]  patch;
  logic [1:0]  kind;
  logic [7:0]  window_index;
  logic [11:0] base_round;
  logic        left_open;
  logic        right_open;
  logic [5:0]  commit_low;
  logic [5:0]  commit_high;
  logic [11:0] first_commit_round;
  logic [11:0] last_commit_round;
  logic        export_parity;
  logic [2:0]  record_slot;
  logic [11:0] cycles;

  logic        row_finished;
  logic        rows_complete;
  logic        defect_valid;
  logic [3:0]  defect_x;
  logic [2:0]  defect_y;
  logic [5:0]  defect_t;

  logic        seed_request_valid;
  logic [7:0]  seed_request_address;
  logic        seed_valid;
  logic [3:0]  seed_x;
  logic [2:0]  seed_y;
  logic [5:0]  seed_t;
  logic        first_loaded;
  logic        last_loaded;

  logic [WINDOW_DEFECTS-1:0][3:0] entry_x;
  logic [WINDOW_DEFECTS-1:0][2:0] entry_y;
  logic [WINDOW_DEFECTS-1:0][5:0] entry_t;
  logic [5:0]  count;
  logic        list_full;
  logic        overflow;
  logic        list_pending;

  logic        match_start;
  logic        match_done;
  logic [4:0]  read_index;
  logic [3:0]  read_x;
  logic [2:0]  read_y;
  logic [5:0]  read_t;
  logic        read_partner_boundary;
  logic [4:0]  read_partner_index;

  logic        export_valid;
  logic [7:0]  export_address;

  // the gate opens for the dispatch edge itself
  assign clock_enable = dispatch_valid || !idle || reset;

  wfu_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (clock_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  assign start = idle && dispatch_valid;

  // fetch, then matching and records
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      idle <= 1'b1;
      fetching <= 1'b0;
    end else if (start) begin
      idle <= 1'b0;
      fetching <= 1'b1;
    end else if (match_start) begin
      fetching <= 1'b0;
    end else if (window_done) begin
      idle <= 1'b1;
    end
  end

  assign match_start = fetching && last_loaded && !list_pending;

  always_ff @(posedge gated_clk) begin
    if (start) begin
      patch <= dispatch.patch;
      kind <= dispatch.kind;
      window_index <= dispatch.window_index;
      base_round <= dispatch.base_round;
      left_open <= dispatch.left_open;
      right_open <= dispatch.right_open;
      commit_low <= dispatch.commit_low;
      commit_high <= dispatch.commit_high;
      first_commit_round <= dispatch.first_commit_round;
      last_commit_round <= dispatch.last_commit_round;
      export_parity <= dispatch.export_parity;
      record_slot <= dispatch.record_slot;
    end
  end

  // counts to the edge that writes the end record
  always_ff @(posedge gated_clk) begin
    if (start) begin
      cycles <= 12'd2;
    end else begin
      cycles <= cycles + 12'(cycles != 12'hfff);
    end
  end

  wfu_row_fetch u_row_fetch (
    .clk                 (gated_clk),
    .reset               (reset),
    .start               (start),
    .start_patch         (dispatch.patch),
    .start_slot          (dispatch.start_slot),
    .start_offset        (dispatch.start_offset),
    .start_row_count     (dispatch.row_count),
    .row_finished        (row_finished),
    .row_request_valid   (row_request_valid),
    .row_request_bank    (row_request_bank),
    .row_request_address (row_request_address),
    .row_request_ready   (row_request_ready),
    .rows_done           (rows_done)
  );

  wfu_extract u_extract (
    .clk             (gated_clk),
    .reset           (reset),
    .start           (start),
    .start_first_t   (dispatch.first_t),
    .start_row_count (dispatch.row_count),
    .enable          (first_loaded),
    .list_full       (list_full),
    .row_valid       (row_valid),
    .row_data        (row_data[DETECTORS-1:0]),
    .row_finished    (row_finished),
    .rows_complete   (rows_complete),
    .defect_valid    (defect_valid),
    .defect_x        (defect_x),
    .defect_y        (defect_y),
    .defect_t        (defect_t)
  );

  wfu_seed_fetch u_seed_fetch (
    .clk                (gated_clk),
    .reset              (reset),
    .start              (start),
    .start_patch_odd    (dispatch.patch[0]),
    .start_first_count  (dispatch.seed_first_count),
    .start_first_parity (dispatch.seed_first_parity),
    .start_last_count   (dispatch.seed_last_count),
    .start_last_parity  (dispatch.seed_last_parity),
    .rows_complete      (rows_complete),
    .request_valid      (seed_request_valid),
    .request_address    (seed_request_address),
    .request_ready      (boundary_request_ready),
    .read_valid         (boundary_read_valid),
    .read_data          (boundary_read_data[6:0]),
    .seed_valid         (seed_valid),
    .seed_x             (seed_x),
    .seed_y             (seed_y),
    .seed_t             (seed_t),
    .first_loaded       (first_loaded),
    .last_loaded        (last_loaded),
    .seeds_done         (seeds_done)
  );

  // seeds and defects never arrive in the same cycle
  wfu_defect_list u_defect_list (
    .clk          (gated_clk),
    .reset        (reset),
    .start        (start),
    .append_valid (seed_valid || defect_valid),
    .append_x     (seed_valid ? seed_x : defect_x),
    .append_y     (seed_valid ? seed_y : defect_y),
    .append_t     (seed_valid ? seed_t : defect_t),
    .entry_x      (entry_x),
    .entry_y      (entry_y),
    .entry_t      (entry_t),
    .count        (count),
    .full         (list_full),
    .overflow     (overflow),
    .pending      (list_pending)
  );

  wfu_matcher u_matcher (
    .clk                   (gated_clk),
    .reset                 (reset),
    .start                 (match_start),
    .count                 (count),
    .left_open             (left_open),
    .right_open            (right_open),
    .entry_x               (entry_x),
    .entry_y               (entry_y),
    .entry_t               (entry_t),
    .read_index            (read_index),
    .read_x                (read_x),
    .read_y                (read_y),
    .read_t                (read_t),
    .read_partner_boundary (read_partner_boundary),
    .read_partner_index    (read_partner_index),
    .done                  (match_done)
  );

  wfu_record_writer u_record_writer (
    .clk                   (gated_clk),
    .reset                 (reset),
    .start                 (match_done),
    .patch                 (patch),
    .kind                  (kind),
    .window_index          (window_index),
    .base_round            (base_round),
    .commit_low            (commit_low),
    .commit_high           (commit_high),
    .first_commit_round    (first_commit_round),
    .last_commit_round     (last_commit_round),
    .export_parity         (export_parity),
    .record_slot           (record_slot),
    .count                 (count),
    .overflow              (overflow),
    .cycles                (cycles),
    .read_index            (read_index),
    .list_x                (read_x),
    .list_y                (read_y),
    .list_t                (read_t),
    .list_partner_boundary (read_partner_boundary),
    .list_partner_index    (read_partner_index),
    .record_write          (record_write),
    .record_address        (record_address),
    .record_data           (record_data),
    .export_valid          (export_valid),
    .export_address        (export_address),
    .export_data           (boundary_request_data),
    .export_ready          (boundary_request_ready),
    .window_done           (window_done),
    .done_info             (done_info)
  );

  // seed reads during the fetch, export writes during the records
  assign boundary_request_valid = seed_request_valid || export_valid;
  assign boundary_request_write = export_valid;
  assign boundary_request_bank = patch[2:1];
  assign boundary_request_address = export_valid ? export_address : seed_request_address;

endmodule
