module wfu_syndrome_bank (
  input  logic         clk,
  input  logic         reset,
  input  logic         request_valid,
  input  logic         request_write,
  input  logic [7:0]   request_address,
  input  logic [111:0] write_data,
  output logic [111:0] read_data
);

  logic         enable_q;
  logic         write_q;
  logic [7:0]   address_q;
  logic         read_q;
  // bits 127:112 are written as zero and never read back
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0] ram_read;
  /* verilator lint_on UNUSEDSIGNAL */

  // edge 1: granted request
  always_ff @(posedge clk) begin
    if (reset)
      enable_q <= 1'b0;
    else
      enable_q <= request_valid;
  end

  always_ff @(posedge clk) begin
    if (request_valid) begin
      write_q <= request_write;
      address_q <= request_address;
    end
  end

  // edge 2: array access
  // write data comes from the ingest register loaded at edge 1; bits 127:112 are stored as zero
  fakeram_256x128 u_ram (
    .rd_out  (ram_read),
    .addr_in (address_q),
    .we_in   (write_q),
    .wd_in   ({16'b0, write_data}),
    .clk     (clk),
    .ce_in   (enable_q)
  );

  // edge 3: read data, loaded only after a read because the macro output is undefined otherwise
  always_ff @(posedge clk) begin
    if (reset)
      read_q <= 1'b0;
    else
      read_q <= enable_q & ~write_q;
  end

  always_ff @(posedge clk) begin
    if (read_q)
      read_data <= ram_read[111:0];
  end

endmodule
