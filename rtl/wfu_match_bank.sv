module wfu_match_bank (
  input  logic        clk,
  input  logic        reset,
  input  logic        write_valid,
  input  logic [7:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_valid,
  input  logic [7:0]  read_address,
  output logic        read_grant,
  output logic [63:0] read_data
);

  logic        enable_q;
  logic        write_q;
  logic [7:0]  address_q;
  logic [63:0] data_q;
  logic        read_q;
  logic [63:0] ram_read;

  // engine writes win over commit reads
  assign read_grant = read_valid & ~write_valid;

  // edge 1: granted request
  always_ff @(posedge clk) begin
    if (reset)
      enable_q <= 1'b0;
    else
      enable_q <= write_valid | read_valid;
  end

  always_ff @(posedge clk) begin
    if (write_valid || read_valid) begin
      write_q <= write_valid;
      address_q <= write_valid ? write_address : read_address;
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid)
      data_q <= write_data;
  end

  // edge 2: array access
  fakeram_256x64 u_ram (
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
