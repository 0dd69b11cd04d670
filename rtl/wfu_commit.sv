module wfu_commit
  import wfu_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      reset,
  input  logic                                      reserve_valid,
  input  logic [1:0]                                reserve_engine,
  input  logic [2:0]                                reserve_slot,
  input  logic [2:0]                                reserve_patch,
  input  logic [5:0]                                reserve_sequence,
  input  logic [NUM_ENGINES-1:0]                    window_done,
  input  logic [NUM_ENGINES-1:0][5:0]               record_count,
  output logic [NUM_ENGINES-1:0][RECORD_SLOTS-1:0]  slot_free,
  output logic [NUM_ENGINES-1:0]                    read_valid,
  output logic [7:0]                                read_address,
  input  logic [NUM_ENGINES-1:0]                    read_grant,
  input  logic [NUM_ENGINES-1:0][63:0]              read_data,
  output logic                                      cor_valid,
  input  logic                                      cor_ready,
  output logic [63:0]                               cor_data,
  output logic                                      event_window,
  output logic                                      event_overflow
);

  localparam int ENTRIES = NUM_ENGINES * RECORD_SLOTS;
  localparam int ENTRY_BITS = $clog2(ENTRIES);

  typedef enum logic [1:0] {
    FREE,
    RESERVED,
    FINISHED,
    SENDING
  } entry_state_t;

  // one entry per record slot of every matching bank
  entry_state_t [ENTRIES-1:0]          state_q;
  logic [ENTRIES-1:0][2:0]             patch_q;
  logic [ENTRIES-1:0][5:0]             sequence_q;
  logic [ENTRIES-1:0][5:0]             count_q;
  logic [NUM_ENGINES-1:0][2:0]         active_slot_q;
  logic [NUM_PATCHES-1:0][5:0]         next_sequence_q;

  // window selection
  logic [ENTRIES-1:0]                  candidate_q;
  logic [ENTRIES-1:0]                  eligible;
  logic [ENTRIES-1:0]                  after_last;
  logic [ENTRY_BITS-1:0]               last_q;
  logic                                pick;
  logic [ENTRY_BITS-1:0]               pick_entry;
  logic                                picked_q;
  logic [ENTRY_BITS-1:0]               picked_entry_q;
  logic [1:0]                          picked_engine;
  logic [2:0]                          picked_slot;

  // block read
  logic                                sending_q;
  logic [ENTRY_BITS-1:0]               send_entry_q;
  logic [2:0]                          send_patch_q;
  logic [1:0]                          send_engine_q;
  logic [5:0]                          remaining_q;
  logic                                credit;
  logic                                granted;
  logic                                block_end;

  // read pipeline, edges 1 to 3 of the matching bank
  logic [2:0]                          flight_q;
  logic [2:0][1:0]                     flight_engine_q;
  logic [63:0]                         incoming;

  // output and holding registers
  logic                                out_valid_q;
  logic [63:0]                         out_data_q;
  logic                                hold_valid_q;
  logic [63:0]                         hold_data_q;
  logic                                out_load;

  always_comb begin
    for (int e = 0; e < NUM_ENGINES; e++) begin
      for (int s = 0; s < RECORD_SLOTS; s++)
        slot_free[e][s] = state_q[e * RECORD_SLOTS + s] == FREE;
    end
  end

  // finished windows that are next in their patch's commit order
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++)
      candidate_q[i] <= state_q[i] == FINISHED && sequence_q[i] == next_sequence_q[patch_q[i]];
  end

  // round robin over the entries, starting after the last one sent
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      eligible[i] = candidate_q[i] & (state_q[i] == FINISHED);
      after_last[i] = ENTRY_BITS'(i) > last_q;
    end
    pick = ~sending_q & ~picked_q & (|eligible);
    pick_entry = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (eligible[i])
        pick_entry = ENTRY_BITS'(i);
    end
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (eligible[i] && after_last[i])
        pick_entry = ENTRY_BITS'(i);
    end
    picked_engine = 2'(picked_entry_q / ENTRY_BITS'(RECORD_SLOTS));
    picked_slot = 3'(picked_entry_q % ENTRY_BITS'(RECORD_SLOTS));
  end

  // one read in flight or waiting per free place in the output and holding registers
  always_comb begin
    credit = 3'(out_valid_q) + 3'(hold_valid_q) + 3'(flight_q[0]) + 3'(flight_q[1]) + 3'(flight_q[2]) < 3'd2;
    for (int e = 0; e < NUM_ENGINES; e++)
      read_valid[e] = sending_q & credit & (send_engine_q == 2'(e));
    granted = |read_grant;
    block_end = granted & (remaining_q == 6'd0);
  end

  // the pick is registered, and the block starts in the next cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      picked_q <= 1'b0;
      sending_q <= 1'b0;
      last_q <= '0;
    end
    else begin
      picked_q <= pick;
      if (pick)
        last_q <= pick_entry;
      if (picked_q)
        sending_q <= 1'b1;
      else if (block_end)
        sending_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pick)
      picked_entry_q <= pick_entry;
  end

  always_ff @(posedge clk) begin
    if (picked_q) begin
      send_entry_q <= picked_entry_q;
      send_engine_q <= picked_engine;
      send_patch_q <= patch_q[picked_entry_q];
      remaining_q <= count_q[picked_entry_q];
      read_address <= 8'(picked_slot * RECORD_SLOT_ROWS);
    end
    else if (granted) begin
      remaining_q <= remaining_q - 6'd1;
      read_address <= read_address + 8'd1;
    end
  end

  // entry states
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int i = 0; i < ENTRIES; i++)
        state_q[i] <= FREE;
      next_sequence_q <= '0;
    end
    else begin
      if (reserve_valid)
        state_q[int'(reserve_engine) * RECORD_SLOTS + int'(reserve_slot)] <= RESERVED;
      for (int e = 0; e < NUM_ENGINES; e++) begin
        if (window_done[e])
          state_q[e * RECORD_SLOTS + int'(active_slot_q[e])] <= FINISHED;
      end
      if (picked_q)
        state_q[picked_entry_q] <= SENDING;
      // the slot is free once its end record has been read out
      if (block_end) begin
        state_q[send_entry_q] <= FREE;
        next_sequence_q[send_patch_q] <= next_sequence_q[send_patch_q] + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reserve_valid) begin
      patch_q[int'(reserve_engine) * RECORD_SLOTS + int'(reserve_slot)] <= reserve_patch;
      sequence_q[int'(reserve_engine) * RECORD_SLOTS + int'(reserve_slot)] <= reserve_sequence;
      active_slot_q[reserve_engine] <= reserve_slot;
    end
    for (int e = 0; e < NUM_ENGINES; e++) begin
      if (window_done[e])
        count_q[e * RECORD_SLOTS + int'(active_slot_q[e])] <= record_count[e];
    end
  end

  // read pipeline
  always_ff @(posedge clk) begin
    if (reset)
      flight_q <= '0;
    else
      flight_q <= {flight_q[1:0], granted};
  end

  always_ff @(posedge clk) begin
    flight_engine_q <= {flight_engine_q[1:0], send_engine_q};
  end

  assign incoming = read_data[flight_engine_q[2]];

  // output register loads on cor_ready, or whenever it is empty
  assign out_load = cor_ready | ~out_valid_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid_q <= 1'b0;
      hold_valid_q <= 1'b0;
    end
    else if (out_load) begin
      out_valid_q <= hold_valid_q | flight_q[2];
      hold_valid_q <= hold_valid_q & flight_q[2];
    end
    else if (flight_q[2]) begin
      hold_valid_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (out_load && (hold_valid_q || flight_q[2]))
      out_data_q <= hold_valid_q ? hold_data_q : incoming;
    if (flight_q[2] && (hold_valid_q || !out_load))
      hold_data_q <= incoming;
  end

  assign cor_valid = out_valid_q & ~reset;
  assign cor_data = out_data_q;

  // events on the transfer of an end record
  always_ff @(posedge clk) begin
    if (reset) begin
      event_window <= 1'b0;
      event_overflow <= 1'b0;
    end
    else begin
      event_window <= out_valid_q & cor_ready & (out_data_q[63:62] == RECORD_END);
      event_overflow <= out_valid_q & cor_ready & (out_data_q[63:62] == RECORD_END) & out_data_q[42];
    end
  end

endmodule
