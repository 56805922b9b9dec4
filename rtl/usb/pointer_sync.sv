// Gray pointer synchronizer

module pointer_sync #(
  parameter int WIDTH = 10
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] gray,
  output logic [WIDTH-1:0] binary
);

  logic [WIDTH-1:0] meta;
  logic [WIDTH-1:0] sync;

  function automatic logic [WIDTH-1:0] decode(input logic [WIDTH-1:0] value);
    logic [WIDTH-1:0] result;
    result[WIDTH-1] = value[WIDTH-1];
    for (int i = WIDTH - 2; i >= 0; i--)
      result[i] = result[i+1] ^ value[i];
    return result;
  endfunction

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      meta   <= '0;
      sync   <= '0;
      binary <= '0;
    end else begin
      meta   <= gray;
      sync   <= meta;
      binary <= decode(sync);
    end
  end

endmodule
