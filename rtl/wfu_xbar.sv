module wfu_xbar
  import wfu_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   reset,
  input  logic                                   write_valid,
  input  logic [2:0]                             write_bank,
  input  logic [7:0]                             write_address,
  input  logic [NUM_ENGINES-1:0]                 request_valid,
  input  logic [NUM_ENGINES-1:0][2:0]            request_bank,
  input  logic [NUM_ENGINES-1:0][7:0]            request_address,
  output logic [NUM_ENGINES-1:0]                 request_ready,
  output logic [NUM_ENGINES-1:0]                 row_valid,
  output logic [NUM_ENGINES-1:0][DETECTORS-1:0]  row_data,
  output logic [NUM_SYNDROME_BANKS-1:0]          bank_valid,
  output logic [NUM_SYNDROME_BANKS-1:0]          bank_write,
  output logic [NUM_SYNDROME_BANKS-1:0][7:0]     bank_address,
  input  logic [NUM_SYNDROME_BANKS-1:0][DETECTORS-1:0] bank_read_data
);

  localparam int PAIRS = NUM_ENGINES * (NUM_ENGINES - 1) / 2;

  // one order bit for each pair of engines e < f, set while e is served before f
  function automatic int pair(int e, int f);
    return e * NUM_ENGINES - e * (e + 1) / 2 + f - e - 1;
  endfunction

  // after a grant to engine last, the engine that comes sooner after last is served first
  function automatic logic [PAIRS-1:0] round_robin_order(int last);
    for (int e = 0; e < NUM_ENGINES; e++) begin
      for (int f = e + 1; f < NUM_ENGINES; f++)
        round_robin_order[pair(e, f)] = (e + NUM_ENGINES - last - 1) % NUM_ENGINES < (f + NUM_ENGINES - last - 1) % NUM_ENGINES;
    end
  endfunction

  logic [NUM_SYNDROME_BANKS-1:0][NUM_ENGINES-1:0] grant;
  logic [NUM_SYNDROME_BANKS-1:0][NUM_ENGINES-1:0] owner_granted;
  logic [NUM_SYNDROME_BANKS-1:0][NUM_ENGINES-1:0] owner_array;
  logic [NUM_SYNDROME_BANKS-1:0][NUM_ENGINES-1:0] owner_data;

  for (genvar b = 0; b < NUM_SYNDROME_BANKS; b++) begin : g_bank
    logic                   writing;
    logic [NUM_ENGINES-1:0] want;
    logic [PAIRS-1:0]                        order_q;
    logic [NUM_ENGINES-1:0][NUM_ENGINES-1:0] ahead;
    logic [7:0]             read_address;

    always_comb begin
      writing = write_valid && write_bank == 3'(b);
      for (int e = 0; e < NUM_ENGINES; e++)
        want[e] = request_valid[e] && request_bank[e] == 3'(b);
    end

    // round robin; ahead[e] holds the engines that win over engine e, and the ingest write wins over all
    always_comb begin
      for (int e = 0; e < NUM_ENGINES; e++) begin
        for (int f = 0; f < NUM_ENGINES; f++) begin
          if (f < e)
            ahead[e][f] = order_q[pair(f, e)];
          else if (f > e)
            ahead[e][f] = !order_q[pair(e, f)];
          else
            ahead[e][f] = 1'b0;
        end
      end
      for (int e = 0; e < NUM_ENGINES; e++)
        grant[b][e] = !writing && want[e] && !(|(want & ahead[e]));
    end

    always_ff @(posedge clk) begin
      if (reset)
        order_q <= round_robin_order(NUM_ENGINES - 1);
      else begin
        for (int e = 0; e < NUM_ENGINES; e++) begin
          if (grant[b][e])
            order_q <= round_robin_order(e);
        end
      end
    end

    always_comb begin
      read_address = '0;
      for (int e = 0; e < NUM_ENGINES; e++)
        read_address |= {8{grant[b][e]}} & request_address[e];
    end

    assign bank_valid[b] = writing | (|grant[b]);
    assign bank_write[b] = writing;
    assign bank_address[b] = writing ? write_address : read_address;

    // owner of each read, carried along edges 1 to 3
    always_ff @(posedge clk) begin
      if (reset) begin
        owner_granted[b] <= '0;
        owner_array[b] <= '0;
        owner_data[b] <= '0;
      end
      else begin
        owner_granted[b] <= grant[b];
        owner_array[b] <= owner_granted[b];
        owner_data[b] <= owner_array[b];
      end
    end
  end

  always_comb begin
    for (int e = 0; e < NUM_ENGINES; e++) begin
      request_ready[e] = 1'b0;
      for (int b = 0; b < NUM_SYNDROME_BANKS; b++)
        request_ready[e] |= grant[b][e];
    end
  end

  // edge 4: read select and the engine-side row register
  for (genvar e = 0; e < NUM_ENGINES; e++) begin : g_engine
    logic                 selected;
    logic [DETECTORS-1:0] selected_row;

    always_comb begin
      selected = 1'b0;
      selected_row = '0;
      for (int b = 0; b < NUM_SYNDROME_BANKS; b++) begin
        selected |= owner_data[b][e];
        selected_row |= {DETECTORS{owner_data[b][e]}} & bank_read_data[b];
      end
    end

    always_ff @(posedge clk) begin
      if (reset)
        row_valid[e] <= 1'b0;
      else
        row_valid[e] <= selected;
    end

    always_ff @(posedge clk) begin
      if (selected)
        row_data[e] <= selected_row;
    end
  end

endmodule
