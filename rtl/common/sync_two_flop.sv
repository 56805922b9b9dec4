// Two-flop synchronizer

module sync_two_flop #(
  parameter int               WIDTH       = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] captured;

  capture_flop #(
    .WIDTH      (WIDTH),
    .RESET_VALUE(RESET_VALUE)
  ) capture (
    .clk(clk),
    .rst(rst),
    .d  (d),
    .q  (captured)
  );

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      q <= RESET_VALUE;
    else
      q <= captured;
  end

endmodule
