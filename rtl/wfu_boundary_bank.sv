module wfu_boundary_bank (
  input  logic        clk,
  input  logic        reset,
  input  logic        request_valid,
  input  logic        request_write,
  input  logic [7:0]  request_address,
  input  logic [31:0] request_data,
  output logic [31:0] read_data
);

  logic        enable_q;
  logic        write_q;
  logic [7:0]  address_q;
  logic [31:0] data_q;
  logic        read_q;
  logic [31:0] ram_read;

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

  always_ff @(posedge clk) begin
    if (request_valid && request_write)
      data_q <= request_data;
  end

  // edge 2: array access
  fakeram7_256x32 u_ram (
    .rd_out  (ram_read),
    .addr_in (address_q),
    .we_in   (write_q),
    .wd_in   (data_q),
    .clk     (clk),
    .ce_in   (enable_q)
  );

  // edge 3: read data
  always_ff @(posedge clk) begin
    if (reset)
      read_q <= 1'b0;
    else
      read_q <= enable_q & ~write_q;
  end

  always_ff @(posedge clk) begin
    if (read_q)
      read_data <= ram_read;
  end

endmodule
