// Baseline averages of the four filters

module channel_baseline (
  input  logic                   clk,
  input  logic                   rst,
  input  logic [2:0][3:0]        lengths,
  input  logic                   run,          // stage D4
  input  logic [3:0][21:0]       trapezoid,    // stage D4
  input  logic [3:0]             base,         // stage D4
  output logic [3:0][2:0][22:0]  level         // B_k,j bits 31:9, stage D7
);

  // Count the slot of the sample at stage D4
  logic [1:0] slot_filter;
  logic [1:0] slot_length;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      slot_filter <= '0;
      slot_length <= '0;
    end else if (!run) begin
      slot_filter <= '0;
      slot_length <= '0;
    end else if (slot_length == 2'd2) begin
      slot_filter <= slot_filter + 2'd1;
      slot_length <= '0;
    end else
      slot_length <= slot_length + 2'd1;

  // Pick the trapezoid and the length of the slot
  logic signed [21:0] trapezoid_5;
  logic               base_5, run_5;
  logic [3:0]         length_5;
  logic [3:0]         slot_5;

  always_ff @(posedge clk) begin
    trapezoid_5 <= trapezoid[slot_filter];
    base_5      <= base[slot_filter];
    run_5       <= run;
    length_5    <= lengths[slot_length];
    slot_5      <= {slot_filter, slot_length};
  end

  // The twelve averages circulate through one read-modify-write pipeline, so the
  // average of slot n mod 12 is at the head in the cycle where stage D5 holds sample n.
  localparam int RETURN_STAGES = 10;

  logic signed [31:0] head;
  logic signed [31:0] average_6;
  logic signed [32:0] correction_6;
  logic               base_6, run_6;
  logic [3:0]         slot_6;
  logic signed [31:0] updated;
  logic [RETURN_STAGES-1:0][31:0] returning;

  // Subtract and shift
  logic signed [32:0] error;

  assign error = $signed({trapezoid_5[21], trapezoid_5, 10'd0}) - 33'(head);

  always_ff @(posedge clk) begin
    average_6    <= head;
    correction_6 <= error >>> length_5;
    base_6       <= base_5;
    run_6        <= run_5;
    slot_6       <= slot_5;
  end

  // Add back, or clear while the run is off
  always_comb
    if (!run_6)
      updated = '0;
    else if (base_6)
      updated = 32'(33'(average_6) + correction_6);
    else
      updated = average_6;

  always_ff @(posedge clk) begin
    returning <= {returning[RETURN_STAGES-2:0], updated};
    head      <= returning[RETURN_STAGES-1];
  end

  // Keep a copy of each average for the captures
  for (genvar k = 0; k < 4; k++) begin : g_filter
    for (genvar j = 0; j < 3; j++) begin : g_length
      always_ff @(posedge clk)
        if (!run_6 || slot_6 == 4'(4 * k + j))
          level[k][j] <= updated[31:9];
    end
  end

endmodule
