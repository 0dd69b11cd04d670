module wfu_sync (
  input  logic clk,
  input  logic data_async,
  output logic data
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= data_async;
    stage2 <= stage1;
  end

  assign data = stage2;

endmodule
