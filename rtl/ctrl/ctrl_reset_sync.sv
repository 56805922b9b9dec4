// Reset synchronizer

module ctrl_reset_sync #(
  parameter int DEPTH = 3
) (
  input  logic clk,
  input  logic assert_in,
  output logic rst
);

  // Start in reset at configuration, before any clock runs
  /* verilator lint_off PROCASSINIT */
  logic [DEPTH-1:0] stages = '1;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk or posedge assert_in) begin
    if (assert_in)
      stages <= '1;
    else
      stages <= {stages[DEPTH-2:0], 1'b0};
  end

  assign rst = stages[DEPTH-1];

endmodule
