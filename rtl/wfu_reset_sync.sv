module wfu_reset_sync (
  input  logic clk,
  input  logic reset_n_async,
  output logic reset
);

  logic stage1;

  // assertion is synchronized too, so neither stage has a reset
  always_ff @(posedge clk) begin
    stage1 <= !reset_n_async;
    reset <= stage1;
  end

endmodule
