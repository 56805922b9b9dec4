// Distributed RAM with asynchronous read

module channel_lutram #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 16,
  parameter int ADDR_WIDTH = $clog2(DEPTH)
) (
  input  logic                  clk,
  input  logic                  write_enable,
  input  logic [ADDR_WIDTH-1:0] write_address,
  input  logic [WIDTH-1:0]      write_data,
  input  logic [ADDR_WIDTH-1:0] read_address,
  output logic [WIDTH-1:0]      read_data
);

  logic [WIDTH-1:0] memory [DEPTH];

  always_ff @(posedge clk)
    if (write_enable)
      memory[write_address] <= write_data;

  assign read_data = memory[read_address];

endmodule
