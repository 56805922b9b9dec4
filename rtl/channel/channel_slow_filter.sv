// Slow trapezoid and capture of one filter

module channel_slow_filter (
  input  logic               clk,
  input  logic               rst,
  input  logic [8:0]         pointer,         // cycle count, shared
  input  logic [8:0]         rise,            // 1 to 256
  input  logic [4:0]         gap,
  input  logic signed [21:0] threshold_1,
  input  logic signed [21:0] threshold_2,
  input  logic [2:0][22:0]   level,           // stage D7
  input  logic [13:0]        x,               // stage D1
  input  logic               run,             // stage D1
  input  logic               capture,         // stage D4
  input  logic [3:0]         capture_index,
  output logic signed [21:0] trapezoid,       // stage D4
  output logic               amplitude_valid, // stage D8
  output logic [3:0]         amplitude_index,
  output logic signed [22:0] amplitude
);

  // Delay line. The word written with x[n] holds S[n - G - 2], so the word read
  // back R samples later gives x[n - R] at once and S[n - R - G] two cycles later,
  // just when S[n] leaves the running sum.
  logic [35:0] line_data, line_word;

  channel_blockram #(.WIDTH(36), .DEPTH(512)) line (
    .clk          (clk),
    .write_enable (1'b1),
    .write_address(pointer),
    .write_data   (line_data),
    .read_address (pointer + 9'd1 - rise),
    .read_data    (line_word)
  );

  // Running sum S
  logic signed [14:0] step_2;
  logic [21:0]        sum_3;
  logic               run_2;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      run_2 <= 1'b0;
    else
      run_2 <= run;

  always_ff @(posedge clk) begin
    step_2 <= $signed({1'b0, x}) - $signed({1'b0, line_word[13:0]});
    if (!run_2)
      sum_3 <= '0;
    else
      sum_3 <= sum_3 + 22'(step_2);
  end

  // Take S[n - G - 2] for the delay line
  logic [21:0] gap_read, gap_sum;

  channel_lutram #(.WIDTH(22), .DEPTH(32)) gap_delay (
    .clk          (clk),
    .write_enable (1'b1),
    .write_address(pointer[4:0]),
    .write_data   (sum_3),
    .read_address (pointer[4:0] - gap),
    .read_data    (gap_read)
  );

  assign gap_sum = (gap == 5'd0) ? sum_3 : gap_read;

  // Write zero sums outside the run, so that the clear leaves the line empty. The
  // samples are already zero there.
  assign line_data = {run ? gap_sum : 22'd0, x};

  // Trapezoid T
  logic signed [21:0] trapezoid_4;

  always_ff @(posedge clk)
    trapezoid_4 <= $signed(sum_3 - line_word[35:14]);

  assign trapezoid = trapezoid_4;

  // Choose the average by raw energy
  logic signed [21:0] raw_5, raw_6, raw_7;
  logic [1:0]         select_5, select_6, select_7;
  logic [7:5]         valid_pipe;
  logic [7:5][3:0]    index_pipe;

  always_ff @(posedge clk) begin
    raw_5 <= trapezoid_4;
    if (trapezoid_4 < threshold_1)
      select_5 <= 2'd2;
    else if (trapezoid_4 < threshold_2)
      select_5 <= 2'd1;
    else
      select_5 <= 2'd0;
    raw_6    <= raw_5;
    select_6 <= select_5;
    raw_7    <= raw_6;
    select_7 <= select_6;
  end

  // Subtract the rounded baseline. With L = B >>> 9, raw - ((B + 512) >>> 10) equals
  // (2 * raw - L) >>> 1, which needs one subtraction.
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [23:0] twice_amplitude;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [22:0]        chosen;

  assign chosen          = level[select_7];
  assign twice_amplitude = $signed({raw_7[21], raw_7, 1'b0}) - $signed({chosen[22], chosen});

  always_ff @(posedge clk)
    amplitude <= twice_amplitude[23:1];

  always_ff @(posedge clk or posedge rst)
    if (rst)
      valid_pipe <= '0;
    else
      valid_pipe <= {valid_pipe[6:5], capture};

  always_ff @(posedge clk)
    index_pipe <= {index_pipe[6:5], capture_index};

  always_ff @(posedge clk or posedge rst)
    if (rst)
      amplitude_valid <= 1'b0;
    else
      amplitude_valid <= valid_pipe[7];

  always_ff @(posedge clk)
    amplitude_index <= index_pipe[7];

endmodule
