// Inhibit alignment

module channel_inhibit (
  input  logic       clk,
  input  logic       rst,
  input  logic       polarity,
  input  logic [5:0] delay,
  input  logic [9:0] hold,
  input  logic       inhibit_pin,
  input  logic       live,           // stage 2
  input  logic       adc_lost,       // stage 2
  input  logic       gate_inhibit,   // stage 2
  output logic       inh             // stage 6
);

  localparam int STARTUP_CYCLES = 2 * 256 + 31;

  // Synchronize the pin
  logic pin_meta, pin_sync;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      pin_meta <= 1'b0;
      pin_sync <= 1'b0;
    end else begin
      pin_meta <= inhibit_pin;
      pin_sync <= pin_meta;
    end

  // Apply the polarity
  logic level;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      level <= 1'b0;
    else
      level <= pin_sync ^ polarity;

  // Delay by INH_DELAY plus the two synchronizer cycles, which the samples do not see
  logic [65:1] history;
  logic [63:0] aged;
  logic        delayed;

  assign aged = history[65:2];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      history <= '0;
      delayed <= 1'b0;
    end else begin
      history <= {history[64:1], level};
      delayed <= aged[delay];
    end

  // Stretch by INH_HOLD
  logic [9:0] hold_count;
  logic       stretched;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      hold_count <= '0;
      stretched  <= 1'b0;
    end else if (delayed) begin
      hold_count <= hold;
      stretched  <= 1'b1;
    end else if (hold_count != 10'd0) begin
      hold_count <= hold_count - 10'd1;
      stretched  <= 1'b1;
    end else
      stretched <= 1'b0;

  // Align the other sources to stage 5
  logic [2:0] live_pipe, lost_pipe, gate_pipe;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      live_pipe <= '0;
      lost_pipe <= '0;
      gate_pipe <= '0;
    end else begin
      live_pipe <= {live_pipe[1:0], live};
      lost_pipe <= {lost_pipe[1:0], adc_lost};
      gate_pipe <= {gate_pipe[1:0], gate_inhibit};
    end

  // Count the start-up cycles of the run
  logic [9:0] run_cycles;
  logic       startup;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      run_cycles <= '0;
    else if (!live_pipe[2])
      run_cycles <= '0;
    else if (live_pipe[2] && run_cycles != 10'(STARTUP_CYCLES))
      run_cycles <= run_cycles + 10'd1;

  assign startup = live_pipe[2] && run_cycles != 10'(STARTUP_CYCLES);

  always_ff @(posedge clk or posedge rst)
    if (rst)
      inh <= 1'b0;
    else
      inh <= stretched | lost_pipe[2] | gate_pipe[2] | startup;

endmodule
