// Channel smoke test

`timescale 1ns / 1ps

module smoke_channel;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        mem_clear = 1'b0;
  logic        run_start = 1'b0;
  logic        running = 1'b0;
  logic [47:0] timestamp = '0;
  logic [13:0] sample = '0;
  logic        inhibit_pin = 1'b0;
  logic        hist_over = 1'b0;
  logic        window_lost = 1'b0;
  logic        reg_req = 1'b0, reg_write = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [3:0]  reg_error;
  logic        trigger, inh_aligned;
  logic        event_valid, event_accept, event_no_cf;
  logic [1:0]  event_filter, event_sync_gen;
  logic [15:0] event_energy;
  logic [47:0] event_time;
  logic [3:0]  event_pixel_tag;
  logic [3:0]  count_tag;
  logic        count_live, count_input;

  always #7.7 clk = ~clk;

  channel #(.CHANNEL(0)) dut (
    .clk            (clk),
    .rst            (rst),
    .mem_clear      (mem_clear),
    .run_start      (run_start),
    .running        (running),
    .timestamp      (timestamp),
    .pixel_tag      (4'd5),
    .sync_gen       (2'd1),
    .gate_inhibit   (1'b0),
    .sample         (sample),
    .adc_lost       (1'b0),
    .inhibit_pin    (inhibit_pin),
    .hist_over      (hist_over),
    .window_lost    (window_lost),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .reg_error      (reg_error),
    .trigger        (trigger),
    .inh_aligned    (inh_aligned),
    .event_valid    (event_valid),
    .event_accept   (event_accept),
    .event_filter   (event_filter),
    .event_energy   (event_energy),
    .event_time     (event_time),
    .event_pixel_tag(event_pixel_tag),
    .event_sync_gen (event_sync_gen),
    .event_no_cf    (event_no_cf),
    .count_tag      (count_tag),
    .count_live     (count_live),
    .count_input    (count_input)
  );

  int passed = 0;
  int failed = 0;

  task automatic check(input string what, input longint got, input longint expected);
    if (got == expected) begin
      passed++;
      $display("  pass  %s = %0d", what, got);
    end else begin
      failed++;
      $display("  FAIL  %s = %0d, expected %0d", what, got, expected);
    end
  endtask

  task automatic register_access(input logic write, input logic [7:0] address,
                                 input logic [31:0] data, output logic [31:0] value,
                                 output logic [3:0] error);
    @(negedge clk);
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = address;
    reg_wdata = data;
    @(negedge clk);
    reg_req = 1'b0;
    if (!reg_ack)
      $display("  no acknowledge at 0x%02h", address);
    value = reg_rdata;
    error = reg_error;
  endtask

  // Stimulus: a ramp of one count per sample with steps
  localparam int RAMP_START = 100;
  localparam int STEP_COUNT = 7;
  localparam int CYCLES     = 12500;

  int step_at     [STEP_COUNT] = '{4000, 5000, 5150, 7000, 9000, 9020, 11000};
  int step_height [STEP_COUNT] = '{200, 150, 100, 200, 200, 200, 100};

  function automatic int sample_value(input int n);
    int value = RAMP_START + n;
    for (int i = 0; i < STEP_COUNT; i++)
      if (n >= step_at[i])
        value += step_height[i];
    return value;
  endfunction

  // Expected decisions: CF time is 7 samples after a step for these heights
  localparam int DECISION_DELAY   = 270;
  localparam int DECISION_LATENCY = 90;
  localparam int TRIGGER_LATENCY  = 9;

  int expect_accept [STEP_COUNT] = '{1, 1, 1, 1, 0, 0, 1};
  int expect_filter [STEP_COUNT] = '{3, 2, 2, 2, 0, 0, 3};
  int expect_energy [STEP_COUNT] = '{51200, 19200, 12800, 25600, 0, 0, 25600};

  // Run the chain
  int n = -1;
  int port_cycle = 0;
  int events = 0;
  int triggers = 0;
  int first_trigger_cycle = -1;

  int i, t;

  // Pixel counter pulses against the run counter pulses
  int live_pulses = 0;
  int input_pulses = 0;
  int pulse_mismatches = 0;
  int tag_mismatches = 0;

  always @(posedge clk) begin
    if (count_live !== dut.counters.live_pulse || count_input !== dut.counters.event_pulse[0])
      pulse_mismatches++;
    if ((count_live || count_input) && count_tag !== 4'd5)
      tag_mismatches++;
    if (count_live)
      live_pulses++;
    if (count_input)
      input_pulses++;
  end

  always @(posedge clk) begin
    if (event_valid) begin
      i = events;
      t = step_at[i] + 7;
      $display("event %0d at cycle %0d: accept %0d filter %0d energy %0d time %0d", i, port_cycle,
               event_accept, event_filter, event_energy, event_time);
      if (i < STEP_COUNT) begin
        check($sformatf("event %0d accept", i), event_accept, expect_accept[i]);
        check($sformatf("event %0d filter", i), event_filter, expect_filter[i]);
        check($sformatf("event %0d energy", i), event_energy, expect_energy[i]);
        check($sformatf("event %0d time", i), event_time, 64'(1000 + t));
        check($sformatf("event %0d latency", i), port_cycle - (t + DECISION_DELAY), DECISION_LATENCY);
        check($sformatf("event %0d tag", i), {event_sync_gen, event_pixel_tag}, 6'h15);
      end
      events++;
    end
    if (trigger) begin
      if (first_trigger_cycle < 0)
        first_trigger_cycle = port_cycle;
      triggers++;
    end
  end

  logic [31:0] value;
  logic [3:0]  error;
  int          inhibit_cycles;

`ifdef SMOKE_FAULT
  // Break the gain of filter 2 by one part in 256; the filter 2 energies must then fail
  initial begin
    $display("smoke_channel: gain of filter 2 forced wrong");
    force dut.gain[2] = 18'h1_0100;
  end
`endif

  initial begin
    $display("smoke_channel: reset");
    repeat (5) @(negedge clk);
    rst = 1'b0;
    repeat (5) @(negedge clk);

    $display("smoke_channel: configure");
    register_access(1'b1, 8'h01, 32'h0014_01F4, value, error);
    check("write FAST_THR error", error, 0);
    register_access(1'b0, 8'h01, 0, value, error);
    check("read FAST_THR", value, 32'h0014_01F4);
    // Short baseline lengths, so the averages settle on the ramp before the first step
    register_access(1'b1, 8'h03, 32'h0008_0421, value, error);
    register_access(1'b0, 8'h03, 0, value, error);
    check("read BL_CFG", value, 32'h0008_0421);
    register_access(1'b0, 8'h1A, 0, value, error);
    check("read SLOW_WIN_2", value, 32'h008C_008C);
    register_access(1'b1, 8'h30, 32'd1, value, error);
    check("write INPUT_COUNT error", error, 6);
    register_access(1'b0, 8'h07, 0, value, error);
    check("read 0x07 error", error, 5);

    $display("smoke_channel: start the run");
    @(negedge clk);
    mem_clear = 1'b1;
    run_start = 1'b1;
    @(negedge clk);
    run_start = 1'b0;
    register_access(1'b0, 8'h32, 0, value, error);
    check("REJ_PILEUP after run start", value, 0);
    repeat (597) @(negedge clk);
    mem_clear = 1'b0;

    for (n = 0; n < CYCLES; n++) begin
      running     = 1'b1;
      sample      = 14'(sample_value(n));
      timestamp   = 48'(1000 + n);
      inhibit_pin = n >= 7203 && n <= 7205;
      hist_over   = (n >= 2000 && n < 2500) || (n >= 3000 && n < 3700 && n % 3 == 0);
      window_lost = (n >= 6000 && n < 6040) || (n >= 8000 && n < 8500 && n % 5 == 0);
      port_cycle  = n;
      if (n % 2000 == 0)
        $display("smoke_channel: sample %0d", n);
      @(negedge clk);
    end
    running = 1'b0;
    sample  = '0;
    repeat (200) @(negedge clk);

    $display("smoke_channel: check");
    check("events", events, STEP_COUNT);
    check("triggers", triggers, STEP_COUNT);
    check("trigger latency", first_trigger_cycle - (step_at[0] + 2), TRIGGER_LATENCY);
    register_access(1'b0, 8'h30, 0, value, error);
    check("INPUT_COUNT", value, STEP_COUNT);
    register_access(1'b0, 8'h31, 0, value, error);
    check("OUTPUT_COUNT", value, 5);
    register_access(1'b0, 8'h32, 0, value, error);
    check("REJ_PILEUP", value, 2);
    register_access(1'b0, 8'h33, 0, value, error);
    check("REJ_INHIBIT", value, 0);
    register_access(1'b0, 8'h37, 0, value, error);
    check("REAL_TIME", value, CYCLES);
    inhibit_cycles = 543 + 3 + 200;
    register_access(1'b0, 8'h36, 0, value, error);
    check("LIVE_TIME", value, CYCLES - inhibit_cycles);
    register_access(1'b0, 8'h38, 0, value, error);
    check("HIST_OVER", value, 500 + 234);
    check("count_live pulses", live_pulses, CYCLES - inhibit_cycles);
    check("count_input pulses", input_pulses, STEP_COUNT);
    check("cycles where count_live or count_input differ from the run counter pulses", pulse_mismatches, 0);
    check("count pulses with a wrong count_tag", tag_mismatches, 0);
    register_access(1'b0, 8'h39, 0, value, error);
    check("WINDOW_LOST", value, 40 + 100);
    register_access(1'b1, 8'h39, 32'd1, value, error);
    check("write WINDOW_LOST error", error, 6);

    $display("smoke_channel: WINDOW_LOST saturates");
    @(negedge clk);
    dut.counters.update_copy.memory[7]   = 32'hFFFF_FFF0;
    dut.counters.read_copy_ram.memory[7] = 32'hFFFF_FFF0;
    window_lost = 1'b1;
    repeat (40) @(negedge clk);
    window_lost = 1'b0;
    repeat (10) @(negedge clk);
    register_access(1'b0, 8'h39, 0, value, error);
    check("WINDOW_LOST after 40 pulses from 0xFFFFFFF0", value, 32'hFFFF_FFFF);
    register_access(1'b0, 8'h38, 0, value, error);
    check("HIST_OVER unchanged by the window pulses", value, 500 + 234);
    @(negedge clk);
    run_start = 1'b1;
    @(negedge clk);
    run_start = 1'b0;
    repeat (10) @(negedge clk);
    register_access(1'b0, 8'h39, 0, value, error);
    check("WINDOW_LOST after run start", value, 0);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
