`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 17;
  localparam int MAX_CYCLES = 4096;
  localparam int MIN_COMPARED = 64;
  localparam real PERIOD_NS = 10.0;

  logic               core_clk = 1'b0;
  logic               fab_clk = 1'b0;
  logic [CHAINS-1:0]  scan_in = '0;
  wire  [CHAINS-1:0]  scan_out;
  wire                ing_ready;
  wire                cor_valid;
  wire  [63:0]        cor_data;
  wire  [31:0]        ahb_hrdata;
  wire                ahb_hreadyout;
  wire                ahb_hresp;
  wire                irq;

  wfu dut (
    .core_clk      (core_clk),
    .core_rst_n    (1'b1),
    .fab_clk       (fab_clk),
    .fab_rst_n     (1'b1),
    .ing_valid     (1'b0),
    .ing_ready     (ing_ready),
    .ing_data      (128'd0),
    .ing_patch     (4'd0),
    .ing_round     (8'd0),
    .ing_last      (1'b0),
    .cor_valid     (cor_valid),
    .cor_ready     (1'b0),
    .cor_data      (cor_data),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd0),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // chain words from the netlist trace
  logic [18:0] chain_word [CHAINS];
  int          length [CHAINS];
  bit          parity [CHAINS];
  bit          parity_known [CHAINS];
  bit          on_fabric [CHAINS];

  bit [CHAINS-1:0] pattern [MAX_CYCLES];
  bit [CHAINS-1:0] observed [MAX_CYCLES];
  bit [31:0]       draw [CHAINS];
  int              cycles;
  int              failures;

  function automatic bit next_bit(int chain);
    draw[chain] ^= draw[chain] << 13;
    draw[chain] ^= draw[chain] >> 17;
    draw[chain] ^= draw[chain] << 5;
    return draw[chain][0];
  endfunction

  // scan_in changes and scan_out is read while both clocks are low
  task automatic shift(input bit core_on, input bit fab_on);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        pattern[cycle][chain] = next_bit(chain);
      scan_in = pattern[cycle];
      #(PERIOD_NS / 4);
      observed[cycle] = scan_out;
      #(PERIOD_NS / 4);
      core_clk = core_on;
      fab_clk = fab_on;
      #(PERIOD_NS / 2);
      core_clk = 1'b0;
      fab_clk = 1'b0;
    end
  endtask

  // the shortest delay and polarity under which scan_out repeats scan_in
  function automatic void find_delay(int chain, output int delay, output bit polarity);
    delay = -1;
    polarity = 1'b0;
    for (int candidate = 1; candidate <= cycles - MIN_COMPARED; candidate++) begin
      for (int flip = 0; flip < 2; flip++) begin
        bit match = 1'b1;
        for (int cycle = candidate; cycle < cycles && match; cycle++)
          match = observed[cycle][chain] == (pattern[cycle - candidate][chain] ^ flip[0]);
        if (match) begin
          delay = candidate;
          polarity = flip[0];
          return;
        end
      end
    end
  endfunction

  function automatic bit held(int chain);
    for (int cycle = 1; cycle < cycles; cycle++)
      if (observed[cycle][chain] != observed[0][chain])
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic judge(string name, bit core_on, bit fab_on);
    for (int chain = 0; chain < CHAINS; chain++) begin
      string clock = on_fabric[chain] ? "fab_clk" : "core_clk";
      string verdict = "ok";
      bit clocked = on_fabric[chain] ? fab_on : core_on;
      int delay;
      bit polarity;
      if (!clocked) begin
        if (!held(chain))
          verdict = "FAIL: moves with its clock stopped";
        $display("%-9s chain %2d %-8s stopped                      %s", name, chain, clock, verdict);
      end
      else begin
        find_delay(chain, delay, polarity);
        if (delay < 0)
          verdict = "FAIL: pattern not returned";
        else if (delay != length[chain])
          verdict = $sformatf("FAIL: returned after %0d cycles", delay);
        else if (parity_known[chain] && polarity != parity[chain])
          verdict = "FAIL: inverted against the netlist";
        else if (!parity_known[chain])
          verdict = "FAIL: inversions unknown";
        $display("%-9s chain %2d %-8s length %4d found %4s inverted %0d  %s", name, chain, clock,
                 length[chain], delay < 0 ? "none" : $sformatf("%0d", delay), polarity, verdict);
      end
      if (verdict != "ok")
        failures++;
    end
  endtask

  initial begin
    string chain_file;
    int longest = 0;

    if (!$value$plusargs("chains=%s", chain_file)) begin
      $display("SCAN FAIL: no +chains=FILE");
      $fatal(1);
    end
    $readmemh(chain_file, chain_word);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(chain_word[chain]) || chain_word[chain][15:0] == 0) begin
        $display("SCAN FAIL: %s has no word for chain %0d", chain_file, chain);
        $fatal(1);
      end
      length[chain] = int'(chain_word[chain][15:0]);
      parity[chain] = chain_word[chain][16];
      on_fabric[chain] = chain_word[chain][17];
      parity_known[chain] = !chain_word[chain][18];
      draw[chain] = 32'h9e37_79b9 ^ (32'(chain + 1) * 32'h0101_0101);
      if (length[chain] > longest)
        longest = length[chain];
    end
    cycles = 2 * longest + MIN_COMPARED;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN FAIL: a chain of %0d flops needs more than %0d cycles", longest, MAX_CYCLES);
      $fatal(1);
    end

    // both clocks, then each alone so that a flop of the other domain stops its chain
    shift(1'b1, 1'b1);
    judge("both", 1'b1, 1'b1);
    shift(1'b1, 1'b0);
    judge("core_clk", 1'b1, 1'b0);
    shift(1'b0, 1'b1);
    judge("fab_clk", 1'b0, 1'b1);

    if (failures == 0) begin
      $display("SCAN PASS: %0d chains, %0d cycles a pass at %0.1f ns", CHAINS, cycles, PERIOD_NS);
      $finish;
    end
    else begin
      $display("SCAN FAIL: %0d chain results failed", failures);
      $fatal(1);
    end
  end

endmodule
