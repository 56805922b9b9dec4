// Block RAM with registered read

module channel_blockram #(
  parameter int WIDTH  = 36,
  parameter int DEPTH  = 512,
  parameter bit BYPASS = 1'b1,
  parameter int ADDR_WIDTH = $clog2(DEPTH)
) (
  input  logic                  clk,
  input  logic                  write_enable,
  input  logic [ADDR_WIDTH-1:0] write_address,
  input  logic [WIDTH-1:0]      write_data,
  input  logic [ADDR_WIDTH-1:0] read_address,   // one cycle ahead of read_data
  output logic [WIDTH-1:0]      read_data
);

  (* no_rw_check *)
  logic [WIDTH-1:0] memory [DEPTH];
  logic [WIDTH-1:0] memory_data;

  always_ff @(posedge clk) begin
    if (write_enable)
      memory[write_address] <= write_data;
    memory_data <= memory[read_address];
  end

  // Forward a write to the address being read, so that read_data always shows the
  // contents after every earlier write, as a LUT RAM read at the next cycle would.
  if (BYPASS) begin : g_bypass
    logic             forward;
    logic [WIDTH-1:0] forward_data;

    always_ff @(posedge clk) begin
      forward      <= write_enable && write_address == read_address;
      forward_data <= write_data;
    end

    assign read_data = forward ? forward_data : memory_data;
  end else begin : g_direct
    assign read_data = memory_data;
  end

endmodule
