// Slow trapezoid, baseline and calibration of one filter

module channel_slow_filter (
  input  logic               clk,
  input  logic               rst,
  input  logic [8:0]         rise,            // 1 to 256
  input  logic [4:0]         gap,
  input  logic [2:0][3:0]    lengths,
  input  logic signed [21:0] threshold_1,
  input  logic signed [21:0] threshold_2,
  input  logic [17:0]        gain,
  input  logic signed [15:0] offset,
  input  logic [13:0]        x,               // stage D1
  input  logic               run,             // stage D1
  input  logic               base,            // stage D4
  input  logic               capture,         // stage D4
  input  logic [4:0]         capture_index,
  output logic               energy_valid,    // stage D12
  output logic [4:0]         energy_index,
  output logic [15:0]        energy
);

  // Delay line, one word per sample: x[n] and S[n - G]
  logic [35:0] line [512];
  logic [8:0]  line_pointer;
  logic [35:0] line_word;
  logic [35:0] line_data;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      line_pointer <= '0;
    else
      line_pointer <= line_pointer + 9'd1;

  // Read word n - R while word n - 4 is written
  always_ff @(posedge clk) begin
    line[line_pointer] <= line_data;
    line_word          <= line[line_pointer + 9'd4 - rise];
  end

  // Take x[n - R], from registers for rises below 5
  logic [4:1][13:0] x_history;
  logic [13:0]      x_far;
  logic             long_rise;

  always_ff @(posedge clk) begin
    x_history <= {x_history[3:1], x};
    long_rise <= rise > 9'd4;
  end

  always_comb
    if (long_rise)
      x_far = line_word[13:0];
    else
      x_far = x_history[rise[2:0]];

  // Running sum S
  logic signed [14:0] step_2;
  logic [21:0]        far_sum_2, far_sum_3;
  logic [21:0]        sum_3;
  logic [13:0]        x_2, x_3, x_4;
  logic [3:1]         run_pipe;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      run_pipe <= '0;
    else
      run_pipe <= {run_pipe[2:1], run};

  always_ff @(posedge clk) begin
    step_2    <= $signed({1'b0, x}) - $signed({1'b0, x_far});
    far_sum_2 <= line_word[35:14];
    x_2       <= x;
    far_sum_3 <= far_sum_2;
    x_3       <= x_2;
    x_4       <= x_3;
    if (!run_pipe[1])
      sum_3 <= '0;
    else
      sum_3 <= sum_3 + 22'(step_2);
  end

  // Take S[n - G]
  logic [4:0]  gap_pointer;
  logic [21:0] gap_read, gap_sum;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      gap_pointer <= '0;
    else
      gap_pointer <= gap_pointer + 5'd1;

  channel_lutram #(.WIDTH(22), .DEPTH(32)) gap_delay (
    .clk          (clk),
    .write_enable (1'b1),
    .write_address(gap_pointer),
    .write_data   (sum_3),
    .read_address (gap_pointer - gap),
    .read_data    (gap_read)
  );

  assign gap_sum = (gap == 5'd0) ? sum_3 : gap_read;

  // Take S[n - R - G], from registers for rises below 5
  logic [4:1][21:0] sum_history;
  logic [21:0]      sum_far;

  always_ff @(posedge clk)
    sum_history <= {sum_history[3:1], gap_sum};

  always_comb
    if (long_rise)
      sum_far = far_sum_3;
    else
      sum_far = sum_history[rise[2:0]];

  // Trapezoid T and the delay line write
  logic signed [21:0] trapezoid_4;
  logic [21:0]        gap_sum_4;

  always_ff @(posedge clk) begin
    trapezoid_4 <= $signed(sum_3 - sum_far);
    gap_sum_4   <= gap_sum;
  end

  assign line_data = run_pipe[3] ? {gap_sum_4, x_4} : 36'd0;

  // Baseline averages
  logic signed [31:0] average [3];

  for (genvar j = 0; j < 3; j++) begin : g_average
    logic signed [32:0] error;
    logic signed [32:0] correction;

    assign error      = $signed({trapezoid_4[21], trapezoid_4, 10'd0}) - 33'(average[j]);
    assign correction = error >>> lengths[j];

    always_ff @(posedge clk)
      if (!run_pipe[3])
        average[j] <= '0;
      else if (run_pipe[3] && base)
        average[j] <= 32'(33'(average[j]) + correction);
  end

  // Choose the average by raw energy
  logic signed [21:0] raw_5, raw_6, raw_7;
  logic [1:0]         select_5;
  logic signed [31:0] chosen_6;
  logic signed [22:0] rounded_7;
  logic signed [21:0] amplitude_8;
  logic signed [39:0] product_9, product_10;
  logic signed [24:0] scaled_11;
  logic [12:5]        valid_pipe;
  logic [12:5][4:0]   index_pipe;

  always_ff @(posedge clk) begin
    raw_5 <= trapezoid_4;
    if (trapezoid_4 < threshold_1)
      select_5 <= 2'd2;
    else if (trapezoid_4 < threshold_2)
      select_5 <= 2'd1;
    else
      select_5 <= 2'd0;
  end

  // Round the baseline and subtract it
  logic signed [32:0] chosen_sum;

  assign chosen_sum = 33'(chosen_6) + 33'sd512;

  always_ff @(posedge clk) begin
    raw_6       <= raw_5;
    chosen_6    <= average[select_5];
    raw_7       <= raw_6;
    rounded_7   <= 23'(chosen_sum >>> 10);
    amplitude_8 <= 22'(23'(raw_7) - rounded_7);
  end

  // Apply gain and offset
  logic signed [24:0] rounded_product;

  assign rounded_product = 25'((product_10 + 40'sd32768) >>> 16);

  always_ff @(posedge clk) begin
    product_9  <= 40'(amplitude_8 * $signed({1'b0, gain}));
    product_10 <= product_9;
    scaled_11  <= rounded_product + 25'(offset);
    if (scaled_11 < 0)
      energy <= '0;
    else if (scaled_11 > 25'sd65535)
      energy <= 16'hFFFF;
    else
      energy <= scaled_11[15:0];
  end

  always_ff @(posedge clk or posedge rst)
    if (rst)
      valid_pipe <= '0;
    else
      valid_pipe <= {valid_pipe[11:5], capture};

  always_ff @(posedge clk)
    index_pipe <= {index_pipe[11:5], capture_index};

  assign energy_valid = valid_pipe[12];
  assign energy_index = index_pipe[12];

endmodule
