`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam real CORE_PERIOD_NS = 1.111;
  localparam real FAB_HALF_NS = 1.0;
  localparam int  CORE_RESET_CYCLES = 16;
  localparam int  FAB_RESET_CYCLES = 4;
  localparam int  WATCH_CORE_CYCLES = 4000;
  localparam int  REPORT_LIMIT = 10;

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CTRL = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_IRQ_STATUS = 12'h00c;
  localparam logic [11:0] ADDRESS_IRQ_ENABLE = 12'h010;

  logic         core_clk = 1'b0;
  logic         fab_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         fab_rst_n = 1'b0;
  logic         ing_valid = 1'b0;
  logic [127:0] ing_data = 'x;
  logic [3:0]   ing_patch = 'x;
  logic [7:0]   ing_round = 'x;
  logic         ing_last = 'x;
  logic         cor_ready = 1'b1;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = 'x;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 'x;
  logic [2:0]   ahb_hsize = 'x;
  logic [31:0]  ahb_hwdata = 'x;
  wire          ing_ready;
  wire          cor_valid;
  wire  [63:0]  cor_data;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hreadyout;
  wire          ahb_hresp;
  wire          irq;
  wire  [16:0]  scan_out;

  // the unit is the only slave on the bus
  wire ahb_hready = ahb_hreadyout;

  wfu dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .ing_valid     (ing_valid),
    .ing_ready     (ing_ready),
    .ing_data      (ing_data),
    .ing_patch     (ing_patch),
    .ing_round     (ing_round),
    .ing_last      (ing_last),
    .cor_valid     (cor_valid),
    .cor_ready     (cor_ready),
    .cor_data      (cor_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .scan_en       (1'b0),
    .scan_in       (17'd0),
    .scan_out      (scan_out)
  );

  // clocks; the fabric clock starts on an odd offset so that its edges drift against the core's
  always #(CORE_PERIOD_NS / 2) core_clk = ~core_clk;

  initial begin
    $timeformat(-9, 3, " ns", 0);
    #0.373;
    forever #(FAB_HALF_NS) fab_clk = ~fab_clk;
  end

  int  core_edges;
  int  fab_edges;
  int  unknowns;
  int  failures;
  int  end_records;
  bit  irq_seen;
  bit  stimulus_done;

  always @(posedge core_clk) core_edges++;
  always @(posedge fab_clk) fab_edges++;

  task automatic fail(string message);
    failures++;
    $display("XCHECK FAIL at %t: %s", $realtime, message);
  endtask

  task automatic unknown(string name, logic value);
    unknowns++;
    if (unknowns <= REPORT_LIMIT)
      $display("XCHECK FAIL at %t: %s is %b", $realtime, name, value);
  endtask

  // outputs are read mid-cycle; the core ones are known from the second edge of reset on,
  // once the reset synchronizer has filled, the fabric ones from the first
  always @(negedge core_clk) begin
    if (core_edges >= 3) begin
      if ($isunknown(ing_ready)) unknown("ing_ready", ing_ready);
      if ($isunknown(cor_valid)) unknown("cor_valid", cor_valid);
      if (!core_rst_n && (ing_ready !== 1'b0 || cor_valid !== 1'b0))
        fail("ing_ready or cor_valid high in core reset");
    end
  end

  always @(negedge fab_clk) begin
    if (fab_edges >= 1) begin
      if ($isunknown(ahb_hreadyout)) unknown("ahb_hreadyout", ahb_hreadyout);
      if ($isunknown(ahb_hresp)) unknown("ahb_hresp", ahb_hresp);
      if ($isunknown(irq)) unknown("irq", irq);
      if (irq === 1'b1) irq_seen = 1'b1;
    end
  end

  always @(posedge core_clk) begin
    if (cor_valid === 1'b1 && cor_ready === 1'b1 && cor_data[63:62] === 2'b11)
      end_records++;
  end

  // single transfers; the address phase is held until the slave is ready
  task automatic ahb(input bit write, input logic [11:0] address, input logic [2:0] size,
                     input logic [31:0] wdata, output logic [31:0] rdata, output logic error);
    @(negedge fab_clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = size;
    do @(posedge fab_clk); while (ahb_hready !== 1'b1);
    @(negedge fab_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = 'x;
    ahb_hwrite = 'x;
    ahb_hsize = 'x;
    ahb_hwdata = write ? wdata : 'x;
    do @(posedge fab_clk); while (ahb_hready !== 1'b1);
    rdata = ahb_hrdata;
    error = ahb_hresp;
    @(negedge fab_clk);
    ahb_hwdata = 'x;
  endtask

  task automatic read_expect(logic [11:0] address, logic [31:0] mask, logic [31:0] value);
    logic [31:0] rdata;
    logic error;
    ahb(1'b0, address, 3'd2, 'x, rdata, error);
    if (error !== 1'b0 || $isunknown(rdata) || (rdata & mask) !== value)
      fail($sformatf("read of 0x%03h gave %h, response %b, expected %h under %h", address, rdata,
                     error, value, mask));
  endtask

  task automatic write(logic [11:0] address, logic [31:0] wdata);
    logic [31:0] rdata;
    logic error;
    ahb(1'b1, address, 3'd2, wdata, rdata, error);
    if (error !== 1'b0)
      fail($sformatf("write of 0x%03h answered %b", address, error));
  endtask

  task automatic beat(logic [3:0] patch, logic [7:0] round, logic last, logic [127:0] data);
    @(negedge core_clk);
    ing_valid = 1'b1;
    ing_patch = patch;
    ing_round = round;
    ing_last = last;
    ing_data = data;
    do @(posedge core_clk); while (ing_ready !== 1'b1);
    @(negedge core_clk);
    ing_valid = 1'b0;
    ing_patch = 'x;
    ing_round = 'x;
    ing_last = 'x;
    ing_data = 'x;
  endtask

  // resets for their minimum lengths: core_rst_n released between edges, fab_rst_n at an edge
  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    #(CORE_PERIOD_NS / 3) core_rst_n = 1'b1;
  end

  initial begin
    repeat (FAB_RESET_CYCLES) @(posedge fab_clk);
    fab_rst_n <= 1'b1;
  end

  // register accesses beside a stream of five rounds on patch 0 and a beat with an unserved
  // patch tag, whose tag error raises irq
  initial begin
    logic [31:0] rdata;
    logic error;
    wait (fab_rst_n === 1'b1 && core_rst_n === 1'b1);
    fork
      begin
        repeat (8) @(posedge fab_clk);
        read_expect(ADDRESS_ID, 32'hffff_ffff, 32'h5746_5501);
        write(ADDRESS_IRQ_ENABLE, 32'h7);
        read_expect(ADDRESS_IRQ_ENABLE, 32'h7, 32'h7);
        read_expect(ADDRESS_CTRL, 32'hffff, 32'hff01);
        write(ADDRESS_CTRL, 32'hff01);
        read_expect(ADDRESS_STATUS, 32'h0, 32'h0);
        ahb(1'b0, ADDRESS_ID, 3'd0, 'x, rdata, error);
        if (error !== 1'b1)
          fail("byte read of ID was not answered with ERROR");
      end
      begin
        repeat (20) @(posedge core_clk);
        for (int round = 0; round < 5; round++)
          beat(4'd0, 8'(round), round == 4, 128'(112'h1 << (round * 17 % 112)) | 128'(112'h3 << 50));
        beat(4'd9, 8'd0, 1'b0, '0);
      end
    join
    wait (irq === 1'b1);
    read_expect(ADDRESS_IRQ_STATUS, 32'h7, 32'h2);
    write(ADDRESS_IRQ_STATUS, 32'h2);
    repeat (8) @(posedge fab_clk);
    if (irq !== 1'b0)
      fail("irq still high after IRQ_STATUS was cleared");
    stimulus_done = 1'b1;
  end

  initial begin
    wait (core_rst_n === 1'b1);
    repeat (WATCH_CORE_CYCLES) @(posedge core_clk);
    if (!stimulus_done) fail("stimulus did not complete");
    if (!irq_seen) fail("irq never rose");
    if (end_records == 0) fail("no end record on the correction stream");
    if (unknowns > REPORT_LIMIT)
      $display("XCHECK FAIL: %0d unknown samples, the first %0d shown", unknowns, REPORT_LIMIT);
    if (unknowns + failures == 0)
      $display("XCHECK PASS: %0d core and %0d fabric cycles, %0d end records", core_edges,
               fab_edges, end_records);
    else
      $error("XCHECK FAIL: %0d unknown samples, %0d other failures", unknowns, failures);
    $finish;
  end

endmodule
