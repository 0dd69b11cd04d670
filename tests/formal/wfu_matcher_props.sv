module wfu_matcher_props #(
  parameter int N = 32
) (
  input logic             clk,
  input logic             reset,
  input logic             idle,
  input logic             fetching,
  input logic             window_done,
  input logic             writer_scanning,
  input logic             start,
  input logic             active,
  input logic [N-1:0]     matched,
  input logic [5:0]       sweep_next,
  input logic             select_valid,
  input logic             broadcast_valid,
  input logic [4:0]       broadcast_index,
  input logic             distance_valid,
  input logic [4:0]       distance_index,
  input logic             nearest_valid
);

  // the rules hold from the first reset edge on, as in the assertion run
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset)
      reset_seen <= 1'b1;
  end

  always_comb begin
    if (reset_seen) begin
      // one phase of the window at a time
      engine_idle: assert (!idle || (!fetching && !active && !writer_scanning && !window_done));
      engine_fetch: assert (!fetching || (!idle && !active && !writer_scanning && !window_done));
      engine_match: assert (!active || (!idle && !fetching && !writer_scanning && !window_done));
      engine_records: assert (!writer_scanning || (!idle && !fetching && !active && !window_done));

      // start only while inactive
      matcher_start: assert (!(start && active));

      // sweep rules
      sweep_run: assert (!(select_valid && sweep_next != 6'd0) || broadcast_valid);
      sweep_start: assert (!(select_valid && sweep_next == 6'd0)
                           || (!broadcast_valid && !distance_valid && !nearest_valid));

      // entries ahead of the nearest stage
      matcher_idle: assert (active || (!broadcast_valid && !distance_valid && !nearest_valid));
      broadcast_unmatched: assert (!(broadcast_valid && !distance_valid)
                                   || (!nearest_valid && !matched[broadcast_index]));
      distance_unmatched: assert (!(distance_valid && !nearest_valid) || !matched[distance_index]);

      // done never waits on the broadcast and distance stages
      matcher_empty: assert (!(active && &matched && !nearest_valid)
                             || (!broadcast_valid && !distance_valid));
    end
  end

endmodule

bind wfu_engine wfu_matcher_props #(.N(WINDOW_DEFECTS)) matcher_props (
  .clk             (gated_clk),
  .reset           (reset),
  .idle            (idle),
  .fetching        (fetching),
  .window_done     (window_done),
  .writer_scanning (u_record_writer.scanning),
  .start           (match_start),
  .active          (u_matcher.active),
  .matched         (u_matcher.matched),
  .sweep_next      (u_matcher.sweep_next),
  .select_valid    (u_matcher.select_valid),
  .broadcast_valid (u_matcher.broadcast_valid),
  .broadcast_index (u_matcher.broadcast_index),
  .distance_valid  (u_matcher.distance_valid),
  .distance_index  (u_matcher.distance_index),
  .nearest_valid   (u_matcher.nearest_valid)
);
