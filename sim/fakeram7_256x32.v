module fakeram7_256x32 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);
  output reg [32-1:0] rd_out;
  input [7:0] addr_in;
  input we_in;
  input [32-1:0] wd_in;
  input clk;
  input ce_in;

  reg [32-1:0] mem [0:255];

  // an unknown address or write enable under chip enable corrupts the whole array
  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if ((^addr_in === 1'bx) || (^we_in === 1'bx)) begin : corrupt
        integer row;
        for (row = 0; row < 256; row = row + 1)
          mem[row] <= {32{1'bx}};
        rd_out <= {32{1'bx}};
      end
      else begin
        rd_out <= mem[addr_in];
        if (we_in)
          mem[addr_in] <= wd_in;
      end
    end
    else begin
      rd_out <= {32{1'bx}};
    end
  end
endmodule
