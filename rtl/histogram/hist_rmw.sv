// Spectrum read-modify-write pipeline

module hist_rmw #(
  parameter int ADDR_BITS  = 12,
  parameter int LANES      = 1,
  parameter int LANE_WIDTH = 32,
  parameter bit SIDE_READ  = 1'b0
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        op_valid,
  input  logic [ADDR_BITS-1:0]        op_addr,
  input  logic [LANES-1:0]            op_increment,
  input  logic                        op_zero,
  input  logic                        op_output,
  output logic                        out_valid,
  output logic [LANES*LANE_WIDTH-1:0] out_data,
  input  logic                        side_read,
  input  logic [ADDR_BITS-1:0]        side_addr,
  output logic                        side_grant,
  output logic [LANES*LANE_WIDTH-1:0] side_data
);

  localparam int WIDTH = LANES * LANE_WIDTH;

  // The same-address collision between the read and write ports is replaced
  // by the forwarded value, so the memory needs no collision logic.
  (* no_rw_check *)
  logic [WIDTH-1:0] mem [2**ADDR_BITS];
  logic [WIDTH-1:0] mem_q;

`ifdef HIST_FORMAL_CLEAN_START
  // Start from the state that the clear after reset leaves
  initial begin
    for (int i = 0; i < 2**ADDR_BITS; i++)
      mem[i] = '0;
  end
`endif

  logic                 e_valid, q_valid, c_valid, w_valid;
  logic [ADDR_BITS-1:0] e_addr, q_addr, c_addr, w_addr;
  logic [LANES-1:0]     e_increment, q_increment, c_increment;
  logic                 e_zero, q_zero, c_zero;
  logic                 e_output, q_output;
  logic                 match_q, match_c, match_w;
  logic                 q_clear, q_collide;
  logic [WIDTH-1:0]     c_base, w_value, h_value;
  logic [2*LANES-1:0]   q_count, c_count;

  // Pipeline valid flags
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      e_valid <= 1'b0;
      q_valid <= 1'b0;
      c_valid <= 1'b0;
      w_valid <= 1'b0;
    end else begin
      e_valid <= op_valid;
      q_valid <= e_valid;
      c_valid <= q_valid;
      w_valid <= c_valid;
    end
  end

  // Entry stage
  always_ff @(posedge clk) begin
    e_addr      <= op_addr;
    e_increment <= op_increment;
    e_zero      <= op_zero;
    e_output    <= op_output;
  end

  // Read the count
  always_ff @(posedge clk) begin
    mem_q <= mem[e_addr];
  end

  // Find the older operations on the same address. The operations now in Q
  // and C have not written yet, so their increments are counted. The one in
  // W writes in the same cycle as this read, so its result is taken instead.
  assign match_q = q_valid && q_addr == e_addr;
  assign match_c = c_valid && c_addr == e_addr;
`ifdef HIST_BREAK_FORWARDING
  // Lose the write that collides with the read, so that the formal check and
  // the smoke test can be seen to fail
  assign match_w = 1'b0;
`else
  assign match_w = w_valid && w_addr == e_addr;
`endif

  always_ff @(posedge clk) begin
    q_addr      <= e_addr;
    q_increment <= e_increment;
    q_zero      <= e_zero;
    q_output    <= e_output;
    q_clear     <= e_zero || (match_q && q_zero) || (match_c && c_zero);
    q_collide   <= match_w;
    for (int lane = 0; lane < LANES; lane++) begin
      if (e_zero)
        q_count[2*lane +: 2] <= 2'd0;
      else
        q_count[2*lane +: 2] <= {1'b0, e_increment[lane]}
                               + {1'b0, match_q && q_increment[lane]}
                               + {1'b0, match_c && !(match_q && q_zero) && c_increment[lane]};
    end
  end

  // Take the base count
  always_ff @(posedge clk) begin
    c_addr      <= q_addr;
    c_increment <= q_increment;
    c_zero      <= q_zero;
    c_count     <= q_count;
    if (q_clear)
      c_base <= '0;
    else if (q_collide)
      c_base <= h_value;
    else
      c_base <= mem_q;
  end

  // Add the counted increments and saturate
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [LANE_WIDTH:0] sum;

    assign sum = {1'b0, c_base[lane*LANE_WIDTH +: LANE_WIDTH]}
                 + {{(LANE_WIDTH-1){1'b0}}, c_count[2*lane +: 2]};

    always_ff @(posedge clk) begin
      if (sum[LANE_WIDTH])
        w_value[lane*LANE_WIDTH +: LANE_WIDTH] <= '1;
      else
        w_value[lane*LANE_WIDTH +: LANE_WIDTH] <= sum[LANE_WIDTH-1:0];
    end
  end

  // Write back and keep the result for the colliding read
  always_ff @(posedge clk) begin
    w_addr  <= c_addr;
    h_value <= w_value;
  end

  // Share the write port with side reads, which hold their data until the
  // next read
  if (SIDE_READ) begin : g_side
    logic [ADDR_BITS-1:0] shared_addr;

    assign side_grant  = !w_valid;
    assign shared_addr = w_valid ? w_addr : side_addr;

    always_ff @(posedge clk) begin
      if (w_valid)
        mem[shared_addr] <= w_value;
      else if (side_read)
        side_data <= mem[shared_addr];
    end
  end else begin : g_write
    logic side_unused;

    assign side_unused = side_read || |side_addr;
    assign side_grant  = 1'b0;
    assign side_data   = '0;

    always_ff @(posedge clk) begin
      if (w_valid)
        mem[w_addr] <= w_value;
    end
  end

  // Give the count before the operation straight from memory. It is
  // correct only when no operation on the same address is in flight.
  assign out_valid = q_valid && q_output;
  assign out_data  = mem_q;

endmodule
