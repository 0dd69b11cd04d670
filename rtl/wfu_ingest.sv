module wfu_ingest
  import wfu_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        reset,
  input  logic                                        ing_valid,
  output logic                                        ing_ready,
  input  logic [127:0]                                ing_data,
  input  logic [3:0]                                  ing_patch,
  input  logic [7:0]                                  ing_round,
  input  logic                                        ing_last,
  input  logic [NUM_PATCHES-1:0]                      patch_enable,
  output logic                                        event_tag_error,
  output logic                                        event_sequence_error,
  output logic [NUM_PATCHES-1:0]                      stream_open,
  output logic                                        holding,
  output logic                                        write_valid,
  output logic [2:0]                                  write_bank,
  output logic [7:0]                                  write_address,
  output logic [DETECTORS-1:0]                        write_data,
  output logic                                        store_valid,
  output logic [2:0]                                  store_patch,
  output logic                                        store_first,
  output logic                                        store_last,
  output logic [3:0]                                  store_slot,
  input  logic [NUM_PATCHES-1:0]                      windows_dispatched,
  input  logic [NUM_ENGINES-1:0]                      release_valid,
  input  logic [NUM_ENGINES-1:0][2:0]                 release_patch,
  input  logic [NUM_ENGINES-1:0][3:0]                 release_source_start,
  input  logic [NUM_ENGINES-1:0][2:0]                 release_source_count,
  input  logic [NUM_ENGINES-1:0][3:0]                 release_other_start,
  input  logic [NUM_ENGINES-1:0][2:0]                 release_other_count
);

  typedef struct packed {
    logic                 last;
    logic [7:0]           round;
    logic [3:0]           patch;
    logic [DETECTORS-1:0] data;
  } beat_t;

  // pin registers and skid buffer
  logic  ready_q;
  logic  head_valid;
  beat_t head;
  logic  skid_valid;
  beat_t skid;
  beat_t pins;
  logic  take;
  logic  head_free;

  // per-patch history state
  logic [NUM_PATCHES-1:0]                       open_q;
  logic [NUM_PATCHES-1:0][2:0]                  streams_q;
  logic [NUM_PATCHES-1:0][3:0]                  slot_q;
  logic [NUM_PATCHES-1:0][3:0]                  offset_q;
  logic [NUM_PATCHES-1:0][1:0]                  phase_q;
  logic [NUM_PATCHES-1:0]                       first_segment_q;
  logic [NUM_PATCHES-1:0][7:0]                  expected_q;
  logic [NUM_PATCHES-1:0][HISTORY_SEGMENTS-1:0] wait_source_q;
  logic [NUM_PATCHES-1:0][HISTORY_SEGMENTS-1:0] wait_other_q;

  // head evaluation
  logic [2:0] patch;
  logic       tag_ok;
  logic       starting;
  logic       streams_full;
  logic [NUM_PATCHES-1:0] store_start;
  logic [3:0] slot;
  logic [3:0] offset;
  logic       slot_held;
  logic       blocked;
  logic       head_leave;
  logic       store;
  logic       dropped;
  logic [1:0] phase;
  logic       first_segment;
  logic       segment_end;

  // write stage
  logic [DETECTORS-1:0] stage_data;

  // release masks
  logic [NUM_PATCHES-1:0][HISTORY_SEGMENTS-1:0] clear_source;
  logic [NUM_PATCHES-1:0][HISTORY_SEGMENTS-1:0] clear_other;

  // bits 127:112 are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0] pin_data;
  /* verilator lint_on UNUSEDSIGNAL */

  assign pin_data = ing_data;
  assign pins = '{last: ing_last, round: ing_round, patch: ing_patch, data: pin_data[DETECTORS-1:0]};
  assign take = ing_valid & ready_q;
  assign ing_ready = ready_q & ~reset;

  always_comb begin
    patch = head.patch[2:0];
    tag_ok = ~head.patch[3] & patch_enable[patch];
    starting = ~open_q[patch];
    slot = slot_q[patch];
    offset = offset_q[patch];
    slot_held = wait_source_q[patch][slot] | wait_other_q[patch][slot];
    streams_full = streams_q[patch] == 3'(QUEUED_STREAMS + 1);
    blocked = tag_ok & ((starting & streams_full) | (offset == 4'd0 & slot_held));
    head_leave = head_valid & ~blocked;
    store = head_leave & tag_ok;
    dropped = head_leave & ~tag_ok;
    head_free = ~head_valid | head_leave;
    store_start = '0;
    store_start[patch] = store & starting;
    phase = starting ? 2'd0 : phase_q[patch];
    first_segment = starting | first_segment_q[patch];
    segment_end = offset == 4'(SEGMENT_ROUNDS - 1);
  end

  // beat flow
  always_ff @(posedge clk) begin
    if (reset) begin
      ready_q <= 1'b1;
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end
    else begin
      ready_q <= head_free | ~(skid_valid | take);
      if (head_free)
        head_valid <= skid_valid | take;
      skid_valid <= ~head_free & (skid_valid | take);
    end
  end

  always_ff @(posedge clk) begin
    if (head_free)
      head <= skid_valid ? skid : pins;
    if (~head_free && take)
      skid <= pins;
  end

  // segment release from the scheduler
  always_comb begin
    for (int p = 0; p < NUM_PATCHES; p++) begin
      for (int s = 0; s < HISTORY_SEGMENTS; s++) begin
        clear_source[p][s] = 1'b0;
        clear_other[p][s] = 1'b0;
        for (int e = 0; e < NUM_ENGINES; e++) begin
          if (release_valid[e] && release_patch[e] == 3'(p)) begin
            if (4'(s - int'(release_source_start[e])) < 4'(release_source_count[e]))
              clear_source[p][s] = 1'b1;
            if (4'(s - int'(release_other_start[e])) < 4'(release_other_count[e]))
              clear_other[p][s] = 1'b1;
          end
        end
      end
    end
  end

  // per-patch state
  always_ff @(posedge clk) begin
    if (reset) begin
      open_q <= '0;
      streams_q <= '0;
      slot_q <= '0;
      offset_q <= '0;
      phase_q <= '0;
      first_segment_q <= '0;
      wait_source_q <= '0;
      wait_other_q <= '0;
    end
    else begin
      // streams of each patch from their first store until the scheduler builds their closing window
      for (int p = 0; p < NUM_PATCHES; p++)
        streams_q[p] <= streams_q[p] + {2'd0, store_start[p]} - {2'd0, windows_dispatched[p]};
      wait_source_q <= wait_source_q & ~clear_source;
      wait_other_q <= wait_other_q & ~clear_other;

      if (store) begin
        open_q[patch] <= ~head.last;

        // a stream always ends on a segment boundary of the history
        if (head.last || segment_end) begin
          slot_q[patch] <= slot + 4'd1;
          offset_q[patch] <= 4'd0;
        end
        else begin
          offset_q[patch] <= offset + 4'd1;
        end

        if (segment_end) begin
          phase_q[patch] <= (phase == 2'd2) ? 2'd0 : phase + 2'd1;
          first_segment_q[patch] <= 1'b0;
        end
        else begin
          phase_q[patch] <= phase;
          first_segment_q[patch] <= first_segment;
        end

        // every segment waits for its source window, and those shared with a sink or closing window also for that one
        if (offset == 4'd0) begin
          wait_source_q[patch][slot] <= 1'b1;
          wait_other_q[patch][slot] <= (phase == 2'd2) | (phase == 2'd0 & ~first_segment);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (store)
      expected_q[patch] <= head.round + 8'd1;
  end

  // events and status
  always_ff @(posedge clk) begin
    if (reset) begin
      event_tag_error <= 1'b0;
      event_sequence_error <= 1'b0;
      holding <= 1'b0;
    end
    else begin
      event_tag_error <= dropped;
      event_sequence_error <= store & ~starting & (head.round != expected_q[patch]);
      holding <= head_valid & blocked;
    end
  end

  assign stream_open = open_q;

  // write stage, presented to the crossbar
  always_ff @(posedge clk) begin
    if (reset)
      write_valid <= 1'b0;
    else
      write_valid <= store;
  end

  always_ff @(posedge clk) begin
    if (store) begin
      write_bank <= slot[2:0];
      write_address <= {slot[3], 7'(patch * SEGMENT_ROUNDS) + 7'(offset)};
      stage_data <= head.data;
      store_patch <= patch;
      store_first <= starting;
      store_last <= head.last;
    end
  end

  assign store_valid = write_valid;
  assign store_slot = {write_address[7], write_bank};

  // write data register, loaded with the bank address registers at edge 1
  always_ff @(posedge clk) begin
    if (write_valid)
      write_data <= stage_data;
  end

endmodule
