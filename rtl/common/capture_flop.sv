// Synchronizer capture flop

module capture_flop #(
  parameter int          WIDTH       = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0,
  // Aperture of the emulated flop. Trellis speed-7 timing gives a slice data
  // hold of up to 0.27 ns and no setup, so 0.05 ns setup and 0.25 ns hold
  // are assumed. Synthesis ignores them.
  /* verilator lint_off UNUSEDPARAM */
  parameter int          SETUP_PS    = 50,
  parameter int          HOLD_PS     = 250
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

`ifdef SYNTHESIS

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      q <= RESET_VALUE;
    else
      q <= d;
  end

`else

  // Emulate metastability in simulation. A bit whose input changes inside the
  // aperture settles to a random value, which is what a real flop can do.
  realtime    last_change [WIDTH];
  realtime    last_edge;
  logic [WIDTH-1:0] d_seen;
  logic [WIDTH-1:0] captured;

  initial begin
    for (int i = 0; i < WIDTH; i++)
      last_change[i] = -1.0e9;
    last_edge = -1.0e9;
    d_seen = d;
  end

  // Record input changes per bit
  always @(d) begin
    for (int i = 0; i < WIDTH; i++)
      if (d[i] !== d_seen[i])
        last_change[i] = $realtime;
    d_seen = d;
  end

  // Sample, then check the hold side after the aperture has passed
  /* verilator lint_off BLKSEQ */
  always @(posedge clk or posedge rst) begin
    if (rst) begin
      q <= RESET_VALUE;
    end else begin
      captured = d_seen;
      for (int i = 0; i < WIDTH; i++)
        if ($realtime - last_change[i] < SETUP_PS / 1000.0)
          captured[i] = 1'($urandom);
      q <= captured;
      last_edge = $realtime;
      fork
        begin
          #(HOLD_PS / 1000.0);
          for (int late = 0; late < WIDTH; late++)
            if (!rst && last_change[late] >= last_edge)
              q[late] <= 1'($urandom);
        end
      join_none
    end
  end
  /* verilator lint_on BLKSEQ */

`endif

endmodule
