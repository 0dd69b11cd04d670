module wfu_sched
  import wfu_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      reset,
  input  logic                                      ctrl_enable,
  input  logic                                      store_valid,
  input  logic [2:0]                                store_patch,
  input  logic                                      store_first,
  input  logic                                      store_last,
  input  logic [3:0]                                store_slot,
  output logic [NUM_PATCHES-1:0]                    windows_dispatched,
  output logic [NUM_ENGINES-1:0]                    release_valid,
  output logic [NUM_ENGINES-1:0][2:0]               release_patch,
  output logic [NUM_ENGINES-1:0][3:0]               release_source_start,
  output logic [NUM_ENGINES-1:0][2:0]               release_source_count,
  output logic [NUM_ENGINES-1:0][3:0]               release_other_start,
  output logic [NUM_ENGINES-1:0][2:0]               release_other_count,
  input  logic [NUM_ENGINES-1:0]                    engine_idle,
  input  logic [NUM_ENGINES-1:0]                    rows_done,
  input  logic [NUM_ENGINES-1:0]                    seeds_done,
  input  logic [NUM_ENGINES-1:0]                    window_done,
  input  logic [NUM_ENGINES-1:0][4:0]               export_left_count,
  input  logic [NUM_ENGINES-1:0][4:0]               export_right_count,
  output logic [NUM_ENGINES-1:0]                    dispatch_valid,
  output dispatch_t                                 dispatch,
  input  logic [NUM_ENGINES-1:0][RECORD_SLOTS-1:0]  slot_free,
  output logic                                      reserve_valid,
  output logic [1:0]                                reserve_engine,
  output logic [5:0]                                reserve_sequence,
  output logic [NUM_ENGINES-1:0]                    engine_busy
);

  localparam int WINDOW_ROUNDS = 3 * SEGMENT_ROUNDS;

  typedef enum logic [1:0] {
    PICK,
    LOAD,
    BUILD,
    SETTLE
  } state_t;

  // per-patch window state
  logic [NUM_PATCHES-1:0]           active_q;
  logic [NUM_PATCHES-1:0]           ended_q;
  logic [NUM_PATCHES-1:0]           sink_next_q;
  logic [NUM_PATCHES-1:0]           first_source_q;
  logic [NUM_PATCHES-1:0]           parity_q;
  logic [NUM_PATCHES-1:0][7:0]      ahead_q;
  logic [NUM_PATCHES-1:0][11:0]     round_q;
  logic [NUM_PATCHES-1:0][3:0]      slot_q;
  logic [NUM_PATCHES-1:0][7:0]      index_q;
  logic [NUM_PATCHES-1:0][5:0]      sequence_q;
  logic [NUM_PATCHES-1:0][1:0]      export_done_q;
  logic [NUM_PATCHES-1:0][1:0][4:0] export_left_q;
  logic [NUM_PATCHES-1:0][1:0][4:0] export_right_q;

  // streams that started while the current one still has windows to build, oldest first; the
  // newest counts its rounds in newest_rounds_q, and its entry takes the count when the next starts,
  // so QUEUED_STREAMS - 1 entries hold the rest. Every queued stream but the newest has ended, and
  // each starts in the segment after the previous one's last, because a stream ends on a segment
  // boundary.
  localparam int QUEUE_ENTRIES = QUEUED_STREAMS - 1;

  logic [NUM_PATCHES-1:0][2:0]                      queued_q;
  logic [NUM_PATCHES-1:0][QUEUE_ENTRIES-1:0][7:0]   queue_rounds_q;
  logic [NUM_PATCHES-1:0]                           newest_ended_q;
  logic [NUM_PATCHES-1:0][7:0]                      newest_rounds_q;

  // per-engine window bookkeeping
  logic [NUM_ENGINES-1:0][2:0]      engine_patch_q;
  logic [NUM_ENGINES-1:0][1:0]      engine_kind_q;
  logic [NUM_ENGINES-1:0]           engine_parity_q;
  logic [NUM_ENGINES-1:0]           seeds_pending_q;

  // readiness and age order
  logic [NUM_PATCHES-1:0]                   ready_d;
  logic [NUM_PATCHES-1:0]                   ready_q;
  logic [NUM_PATCHES-1:0][1:0]              kind_d;
  logic [NUM_PATCHES-1:0][1:0]              kind_q;
  logic [NUM_PATCHES-1:0]                   rise;
  logic [NUM_PATCHES-1:0][NUM_PATCHES-1:0]  older_q;
  logic [NUM_PATCHES-1:0]                   oldest;

  // dispatch sequencing
  state_t                     state_q;
  logic [2:0]                 sel_patch_q;
  logic [1:0]                 sel_kind_q;
  logic [1:0]                 sel_engine_q;
  logic [2:0]                 sel_slot_q;
  logic                       any_oldest;
  logic [2:0]                 pick_patch;
  logic [NUM_ENGINES-1:0]     available;
  logic                       any_available;
  logic [1:0]                 pick_engine;
  logic [2:0]                 pick_slot;

  // state of the picked patch, loaded a cycle ahead of the build
  logic                       window_first_source;
  logic                       window_parity;
  logic [7:0]                 window_ahead;
  logic [11:0]                window_round;
  logic [3:0]                 window_slot;
  logic [7:0]                 window_index;
  logic [5:0]                 window_sequence;
  logic [4:0]                 window_seed_first;
  logic [4:0]                 window_seed_last;

  // window under construction
  logic                       build;
  logic                       build_source;
  logic                       build_closing;
  logic                       first_source;
  logic                       parity;
  logic [7:0]                 ahead;
  logic [11:0]                round;
  logic [3:0]                 slot;
  logic [7:0]                 index;
  logic [5:0]                 commit_sequence;
  logic [2:0]                 tail_segments;
  dispatch_t                  next_dispatch;
  logic [5:0]                 next_sequence;
  logic [3:0]                 source_start;
  logic [2:0]                 source_count;
  logic [3:0]                 other_start;
  logic [2:0]                 other_count;

  // readiness of the next window of each patch, in dispatch order
  always_comb begin
    for (int p = 0; p < NUM_PATCHES; p++) begin
      logic seeds_block;
      logic source_ok;
      logic sink_ok;
      logic closing_ok;

      seeds_block = 1'b0;
      for (int e = 0; e < NUM_ENGINES; e++)
        seeds_block |= seeds_pending_q[e] & (engine_patch_q[e] == 3'(p));

      // a source reuses the export slots of the source two before it, so every earlier seed load must be done
      source_ok = ~sink_next_q[p] & (ahead_q[p] >= 8'(WINDOW_ROUNDS)) & ~seeds_block;
      sink_ok = sink_next_q[p] & (&export_done_q[p]);
      closing_ok = ~sink_next_q[p] & ended_q[p] & (ahead_q[p] < 8'(WINDOW_ROUNDS))
                   & (first_source_q[p] | export_done_q[p][~parity_q[p]]);

      ready_d[p] = active_q[p] & (source_ok | sink_ok | closing_ok) & ~(build & sel_patch_q == 3'(p));
      if (sink_ok)
        kind_d[p] = KIND_SINK;
      else if (closing_ok)
        kind_d[p] = KIND_CLOSING;
      else
        kind_d[p] = KIND_SOURCE;
    end
  end

  assign rise = ready_d & ~ready_q;

  always_ff @(posedge clk) begin
    if (reset)
      ready_q <= '0;
    else
      ready_q <= ready_d;
  end

  always_ff @(posedge clk) begin
    kind_q <= kind_d;
  end

  // age matrix: older_q[p][q] is set when patch p became ready before patch q
  always_ff @(posedge clk) begin
    for (int p = 0; p < NUM_PATCHES; p++) begin
      for (int q = 0; q < NUM_PATCHES; q++) begin
        if (reset)
          older_q[p][q] <= p < q;
        else if (rise[p] && rise[q])
          older_q[p][q] <= p < q;
        else if (rise[p])
          older_q[p][q] <= 1'b0;
        else if (rise[q])
          older_q[p][q] <= 1'b1;
      end
    end
  end

  always_comb begin
    for (int p = 0; p < NUM_PATCHES; p++) begin
      oldest[p] = ready_q[p];
      for (int q = 0; q < NUM_PATCHES; q++) begin
        if (q != p)
          oldest[p] &= ~ready_q[q] | older_q[p][q];
      end
    end
  end

  always_comb begin
    any_oldest = |oldest;
    pick_patch = '0;
    for (int p = 0; p < NUM_PATCHES; p++) begin
      if (oldest[p])
        pick_patch |= 3'(p);
    end
  end

  // lowest idle engine with a free record slot
  always_comb begin
    for (int e = 0; e < NUM_ENGINES; e++)
      available[e] = engine_idle[e] & ~dispatch_valid[e] & (|slot_free[e]);
    any_available = |available;
    pick_engine = '0;
    for (int e = NUM_ENGINES - 1; e >= 0; e--) begin
      if (available[e])
        pick_engine = 2'(e);
    end
    pick_slot = '0;
    for (int s = RECORD_SLOTS - 1; s >= 0; s--) begin
      if (slot_free[pick_engine][s])
        pick_slot = 3'(s);
    end
  end

  // sequencing: pick, load the patch's state, build, then wait until the engine has taken the window
  always_ff @(posedge clk) begin
    if (reset)
      state_q <= PICK;
    else begin
      case (state_q)
        PICK:
          if (ctrl_enable && any_oldest && any_available)
            state_q <= LOAD;
        LOAD:
          state_q <= BUILD;
        BUILD:
          state_q <= SETTLE;
        default:
          if (dispatch_valid == '0)
            state_q <= PICK;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == PICK) begin
      sel_patch_q <= pick_patch;
      sel_kind_q <= kind_q[pick_patch];
      sel_engine_q <= pick_engine;
      sel_slot_q <= pick_slot;
    end
  end

  // the seed counts are those of the exports that the window will read
  always_ff @(posedge clk) begin
    if (state_q == LOAD) begin
      window_first_source <= first_source_q[sel_patch_q];
      window_parity <= parity_q[sel_patch_q];
      window_ahead <= ahead_q[sel_patch_q];
      window_round <= round_q[sel_patch_q];
      window_slot <= slot_q[sel_patch_q];
      window_index <= index_q[sel_patch_q];
      window_sequence <= sequence_q[sel_patch_q];
      if (sel_kind_q == KIND_SINK)
        window_seed_first <= export_right_q[sel_patch_q][parity_q[sel_patch_q]];
      else
        window_seed_first <= export_right_q[sel_patch_q][~parity_q[sel_patch_q]];
      window_seed_last <= export_left_q[sel_patch_q][~parity_q[sel_patch_q]];
    end
  end

  assign build = state_q == BUILD;

  // fields of the window under construction
  always_comb begin
    build_source = sel_kind_q == KIND_SOURCE;
    build_closing = sel_kind_q == KIND_CLOSING;
    first_source = window_first_source;
    parity = window_parity;
    ahead = window_ahead;
    round = window_round;
    slot = window_slot;
    index = window_index;
    commit_sequence = window_sequence;
    tail_segments = 3'(ahead > 8'd0) + 3'(ahead > 8'(SEGMENT_ROUNDS)) + 3'(ahead > 8'(2 * SEGMENT_ROUNDS));

    next_dispatch = '0;
    next_dispatch.patch = sel_patch_q;
    next_dispatch.kind = sel_kind_q;
    next_dispatch.record_slot = sel_slot_q;
    next_dispatch.first_t = 6'd1;
    next_dispatch.last_commit_round = round + 12'(ahead) - 12'd1;

    case (sel_kind_q)
      KIND_SOURCE: begin
        next_dispatch.window_index = index;
        next_dispatch.base_round = round;
        next_dispatch.start_slot = slot;
        next_dispatch.row_count = 6'(WINDOW_ROUNDS);
        next_dispatch.first_t = 6'd0;
        next_dispatch.left_open = ~first_source;
        next_dispatch.right_open = 1'b1;
        next_dispatch.commit_low = first_source ? 6'd0 : 6'd15;
        next_dispatch.commit_high = 6'd29;
        next_dispatch.first_commit_round = first_source ? round : round + 12'd15;
        next_dispatch.last_commit_round = round + 12'd29;
        next_dispatch.export_parity = parity;
        next_sequence = commit_sequence;
        source_start = slot;
        source_count = 3'd3;
        other_start = slot;
        other_count = 3'd0;
      end
      KIND_SINK: begin
        next_dispatch.window_index = index - 8'd3;
        next_dispatch.base_round = round - 12'd61;
        next_dispatch.start_slot = slot - 4'd4;
        next_dispatch.row_count = 6'd30;
        next_dispatch.commit_low = 6'd1;
        next_dispatch.commit_high = 6'd30;
        next_dispatch.first_commit_round = round - 12'd60;
        next_dispatch.last_commit_round = round - 12'd31;
        next_dispatch.seed_first_count = window_seed_first;
        next_dispatch.seed_first_parity = parity;
        next_dispatch.seed_last_count = window_seed_last;
        next_dispatch.seed_last_parity = ~parity;
        next_sequence = commit_sequence - 6'd3;
        source_start = slot;
        source_count = 3'd0;
        other_start = slot - 4'd4;
        other_count = 3'd2;
      end
      default: begin
        next_dispatch.commit_low = 6'd1;
        next_dispatch.seed_first_parity = ~parity;
        source_start = slot;
        source_count = tail_segments;
        if (first_source) begin
          next_dispatch.window_index = index;
          next_dispatch.base_round = round - 12'd1;
          next_dispatch.start_slot = slot;
          next_dispatch.row_count = ahead[5:0];
          next_dispatch.commit_high = ahead[5:0];
          next_dispatch.first_commit_round = round;
          next_sequence = commit_sequence;
          other_start = slot;
          other_count = tail_segments;
        end
        else begin
          next_dispatch.window_index = index - 8'd1;
          next_dispatch.base_round = round - 12'd16;
          next_dispatch.start_slot = slot - 4'd1;
          next_dispatch.row_count = ahead[5:0] + 6'd15;
          next_dispatch.commit_high = ahead[5:0] + 6'd15;
          next_dispatch.first_commit_round = round - 12'd15;
          next_dispatch.seed_first_count = window_seed_first;
          next_sequence = commit_sequence - 6'd1;
          other_start = slot - 4'd1;
          other_count = tail_segments + 3'd1;
        end
      end
    endcase
  end

  // dispatch register, held until the engine takes it
  always_ff @(posedge clk) begin
    if (build)
      dispatch <= next_dispatch;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      dispatch_valid <= '0;
      reserve_valid <= 1'b0;
      windows_dispatched <= '0;
    end
    else begin
      reserve_valid <= build;
      windows_dispatched <= '0;
      for (int e = 0; e < NUM_ENGINES; e++) begin
        if (build && sel_engine_q == 2'(e))
          dispatch_valid[e] <= 1'b1;
        else if (engine_idle[e])
          dispatch_valid[e] <= 1'b0;
      end
      if (build && build_closing)
        windows_dispatched[sel_patch_q] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (build) begin
      reserve_engine <= sel_engine_q;
      reserve_sequence <= next_sequence;
    end
  end

  // engine bookkeeping
  always_ff @(posedge clk) begin
    if (reset) begin
      seeds_pending_q <= '0;
      release_valid <= '0;
    end
    else begin
      release_valid <= rows_done;
      for (int e = 0; e < NUM_ENGINES; e++) begin
        if (build && sel_engine_q == 2'(e))
          seeds_pending_q[e] <= 1'b1;
        else if (seeds_done[e])
          seeds_pending_q[e] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < NUM_ENGINES; e++) begin
      if (build && sel_engine_q == 2'(e)) begin
        engine_patch_q[e] <= sel_patch_q;
        engine_kind_q[e] <= sel_kind_q;
        engine_parity_q[e] <= parity;
        release_source_start[e] <= source_start;
        release_source_count[e] <= source_count;
        release_other_start[e] <= other_start;
        release_other_count[e] <= other_count;
      end
    end
  end

  assign release_patch = engine_patch_q;

  // per-patch state
  always_ff @(posedge clk) begin
    if (reset) begin
      active_q <= '0;
      ended_q <= '0;
      sink_next_q <= '0;
      first_source_q <= '1;
      parity_q <= '0;
      ahead_q <= '0;
      round_q <= '0;
      index_q <= '0;
      sequence_q <= '0;
      export_done_q <= '0;
      queued_q <= '0;
      queue_rounds_q <= '0;
      newest_ended_q <= '0;
      newest_rounds_q <= '0;
    end
    else begin
      for (int p = 0; p < NUM_PATCHES; p++) begin
        logic                                 built;
        logic                                 stored;
        logic                                 active;
        logic                                 ended;
        logic [7:0]                           rounds;
        logic [2:0]                           queued;
        logic [QUEUE_ENTRIES-1:0][7:0]        queue_rounds;
        logic                                 newest_ended;
        logic [7:0]                           newest_rounds;

        built = build && sel_patch_q == 3'(p);
        stored = store_valid && store_patch == 3'(p);

        if (built && build_source) begin
          round_q[p] <= round + 12'(WINDOW_ROUNDS);
          index_q[p] <= index + 8'd2;
          sequence_q[p] <= commit_sequence + 6'd2;
          parity_q[p] <= ~parity;
          first_source_q[p] <= 1'b0;
          sink_next_q[p] <= ~first_source;
          export_done_q[p][parity] <= 1'b0;
        end
        else if (built && build_closing) begin
          first_source_q[p] <= 1'b1;
          parity_q[p] <= 1'b0;
          round_q[p] <= '0;
          index_q[p] <= '0;
          sequence_q[p] <= first_source ? commit_sequence + 6'd1 : commit_sequence;
          export_done_q[p] <= '0;
        end
        else if (built) begin
          sink_next_q[p] <= 1'b0;
        end

        // the stream being cut: a source takes its rounds, and a closing window hands the patch to
        // the oldest queued stream
        active = active_q[p];
        ended = ended_q[p];
        rounds = ahead_q[p] - ((built && build_source) ? 8'(WINDOW_ROUNDS) : 8'd0);
        queued = queued_q[p];
        queue_rounds = queue_rounds_q[p];
        newest_ended = newest_ended_q[p];
        newest_rounds = newest_rounds_q[p];
        if (built && build_closing) begin
          active = queued != 3'd0;
          ended = queued == 3'd1 ? newest_ended : 1'b1;
          rounds = queued == 3'd1 ? newest_rounds : queue_rounds[0];
          for (int q = 0; q < QUEUE_ENTRIES - 1; q++)
            queue_rounds[q] = queue_rounds[q + 1];
          if (queued != 3'd0)
            queued = queued - 3'd1;
        end

        // a stored round belongs to the newest stream; a first round starts one
        if (stored && store_first && !active) begin
          active = 1'b1;
          ended = store_last;
          rounds = 8'd1;
        end
        else if (stored && store_first) begin
          for (int q = 0; q < QUEUE_ENTRIES; q++) begin
            if (queued == 3'(q + 1))
              queue_rounds[q] = newest_rounds;
          end
          newest_ended = store_last;
          newest_rounds = 8'd1;
          queued = queued + 3'd1;
        end
        else if (stored && queued == 3'd0) begin
          rounds = rounds + 8'd1;
          ended = ended | store_last;
        end
        else if (stored) begin
          newest_ended = newest_ended | store_last;
          newest_rounds = newest_rounds + 8'd1;
        end

        active_q[p] <= active;
        ended_q[p] <= ended;
        ahead_q[p] <= rounds;
        queued_q[p] <= queued;
        queue_rounds_q[p] <= queue_rounds;
        newest_ended_q[p] <= newest_ended;
        newest_rounds_q[p] <= newest_rounds;

        for (int e = 0; e < NUM_ENGINES; e++) begin
          if (window_done[e] && engine_kind_q[e] == KIND_SOURCE && engine_patch_q[e] == 3'(p))
            export_done_q[p][engine_parity_q[e]] <= 1'b1;
        end
      end
    end
  end

  // first segment of the stream being cut
  always_ff @(posedge clk) begin
    for (int p = 0; p < NUM_PATCHES; p++) begin
      if (store_valid && store_first && store_patch == 3'(p) && !active_q[p])
        slot_q[p] <= store_slot;
      else if (build && build_source && sel_patch_q == 3'(p))
        slot_q[p] <= slot + 4'd3;
      else if (build && build_closing && sel_patch_q == 3'(p))
        slot_q[p] <= slot + 4'(tail_segments);
      for (int e = 0; e < NUM_ENGINES; e++) begin
        if (window_done[e] && engine_kind_q[e] == KIND_SOURCE && engine_patch_q[e] == 3'(p)) begin
          export_left_q[p][engine_parity_q[e]] <= export_left_count[e];
          export_right_q[p][engine_parity_q[e]] <= export_right_count[e];
        end
      end
    end
  end

  // status
  always_ff @(posedge clk) begin
    if (reset)
      engine_busy <= '0;
    else
      engine_busy <= ~engine_idle;
  end

endmodule
