// Spectrum output FIFO

module hist_fifo #(
  parameter int WIDTH      = 32,
  parameter int DEPTH_BITS = 2
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             valid,
  output logic [WIDTH-1:0] data
);

  logic [WIDTH-1:0]    store [2**DEPTH_BITS];
  logic [DEPTH_BITS:0] write_ptr, read_ptr;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr  <= '0;
    end else begin
      if (push)
        write_ptr <= write_ptr + 1'b1;
      if (pop)
        read_ptr <= read_ptr + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (push)
      store[write_ptr[DEPTH_BITS-1:0]] <= push_data;
  end

  assign valid = write_ptr != read_ptr;
  assign data  = store[read_ptr[DEPTH_BITS-1:0]];

endmodule
