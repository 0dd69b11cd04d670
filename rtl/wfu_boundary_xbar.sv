module wfu_boundary_xbar
  import wfu_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic [NUM_ENGINES-1:0]                request_valid,
  input  logic [NUM_ENGINES-1:0]                request_write,
  input  logic [NUM_ENGINES-1:0][1:0]           request_bank,
  input  logic [NUM_ENGINES-1:0][7:0]           request_address,
  input  logic [NUM_ENGINES-1:0][31:0]          request_data,
  output logic [NUM_ENGINES-1:0]                request_ready,
  output logic [NUM_ENGINES-1:0]                read_valid,
  output logic [NUM_ENGINES-1:0][31:0]          read_data,
  output logic [NUM_BOUNDARY_BANKS-1:0]         bank_valid,
  output logic [NUM_BOUNDARY_BANKS-1:0]         bank_write,
  output logic [NUM_BOUNDARY_BANKS-1:0][7:0]    bank_address,
  output logic [NUM_BOUNDARY_BANKS-1:0][31:0]   bank_data,
  input  logic [NUM_BOUNDARY_BANKS-1:0][31:0]   bank_read_data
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

  logic [NUM_BOUNDARY_BANKS-1:0][NUM_ENGINES-1:0] grant;
  logic [NUM_BOUNDARY_BANKS-1:0][NUM_ENGINES-1:0] owner_granted;
  logic [NUM_BOUNDARY_BANKS-1:0][NUM_ENGINES-1:0] owner_array;
  logic [NUM_BOUNDARY_BANKS-1:0][NUM_ENGINES-1:0] owner_data;

  for (genvar b = 0; b < NUM_BOUNDARY_BANKS; b++) begin : g_bank
    logic [NUM_ENGINES-1:0] want;
    logic [PAIRS-1:0]                        order_q;
    logic [NUM_ENGINES-1:0][NUM_ENGINES-1:0] ahead;
    logic                   write;
    logic [7:0]             address;
    logic [31:0]            data;

    always_comb begin
      for (int e = 0; e < NUM_ENGINES; e++)
        want[e] = request_valid[e] && request_bank[e] == 2'(b);
    end

    // round robin in engine order 0, 1, 2, 3; ahead[e] holds the engines that win over engine e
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
        grant[b][e] = want[e] && !(|(want & ahead[e]));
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
      write = 1'b0;
      address = '0;
      data = '0;
      for (int e = 0; e < NUM_ENGINES; e++) begin
        write |= grant[b][e] & request_write[e];
        address |= {8{grant[b][e]}} & request_address[e];
        data |= {32{grant[b][e]}} & request_data[e];
      end
    end

    assign bank_valid[b] = |want;
    assign bank_write[b] = write;
    assign bank_address[b] = address;
    assign bank_data[b] = data;

    // owner of each read, carried along edges 1 to 3
    always_ff @(posedge clk) begin
      if (reset) begin
        owner_granted[b] <= '0;
        owner_array[b] <= '0;
        owner_data[b] <= '0;
      end
      else begin
        owner_granted[b] <= grant[b] & ~request_write;
        owner_array[b] <= owner_granted[b];
        owner_data[b] <= owner_array[b];
      end
    end
  end

  always_comb begin
    for (int e = 0; e < NUM_ENGINES; e++) begin
      request_ready[e] = 1'b0;
      for (int b = 0; b < NUM_BOUNDARY_BANKS; b++)
        request_ready[e] |= grant[b][e];
    end
  end

  // read data leaves the bank register without a further stage, 3 edges after the grant
  always_comb begin
    for (int e = 0; e < NUM_ENGINES; e++) begin
      read_valid[e] = 1'b0;
      read_data[e] = '0;
      for (int b = 0; b < NUM_BOUNDARY_BANKS; b++) begin
        read_valid[e] |= owner_data[b][e];
        read_data[e] |= {32{owner_data[b][e]}} & bank_read_data[b];
      end
    end
  end

endmodule
