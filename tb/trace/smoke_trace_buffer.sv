// Trace buffer smoke test

`timescale 1ns / 1ps

module smoke_trace_buffer;

  localparam int CHANNEL = 5;
  localparam int CYCLES  = 60000;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic [13:0] sample = '0;
  logic        inh = 1'b0;
  logic        own_trigger = 1'b0;
  logic        any_trigger = 1'b0;
  logic        ext_trigger = 1'b0;
  logic [47:0] timestamp = '0;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [3:0]  reg_error;
  logic        read_start = 1'b0;
  logic        read_busy;
  logic [31:0] read_data;
  logic        read_valid;
  logic        read_ready = 1'b1;

  always #5 clk = ~clk;

  trace_buffer #(.CHANNEL(CHANNEL)) dut (.*);

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20)
        $display("FAIL %s", what);
    end
  endtask

  // Drive a new sample every cycle and keep what was driven
  int          now = 0;
  logic [15:0] history [0:CYCLES-1];
  logic [2:0]  trigger_plan [0:CYCLES-1];

  always @(negedge clk) begin
    now         <= now + 1;
    sample      <= 14'((now + 1) * 37);
    inh         <= ((now + 1) % 23) < 3;
    own_trigger <= trigger_plan[now + 1][0];
    any_trigger <= trigger_plan[now + 1][1];
    ext_trigger <= trigger_plan[now + 1][2];
    timestamp   <= 48'(now + 1);
  end

  always @(posedge clk)
    history[now] <= {own_trigger, inh, sample};

  // Register access, answered exactly one cycle later
  task automatic access(input bit write, input logic [7:0] addr, input logic [31:0] data,
                        output logic [31:0] rdata, output logic [3:0] error, output int when);
    @(negedge clk);
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = addr;
    reg_wdata = data;
    when      = now + 1;
    @(negedge clk);
    reg_req = 1'b0;
    check(reg_ack === 1'b1, $sformatf("ack one cycle after the access to %h", addr));
    rdata = reg_rdata;
    error = reg_error;
    @(negedge clk);
    check(reg_ack === 1'b0, "ack lasts one cycle");
  endtask

  function automatic logic [31:0] ctrl_word(input int pre, input int source, input bit arm,
                                            input bit software);
    return {6'd0, 10'(pre), 9'd0, software, 2'(source), 3'd0, arm};
  endfunction

  // Plan a pulse on one trigger input
  task automatic plan(input int cycle, input int source);
    if (source < 3)
      trigger_plan[cycle][source] = 1'b1;
  endtask

  // Read the block and compare it with the samples around the trigger
  logic [31:0] words [0:514];
  int          word_count;
  logic        random_ready = 1'b0;

  always @(posedge clk) begin
    if (read_valid && read_ready) begin
      if (word_count < 515)
        words[word_count] <= read_data;
      word_count <= word_count + 1;
    end
  end

  always @(negedge clk)
    read_ready <= random_ready ? $urandom_range(2) != 0 : 1'b1;

  task automatic read_block;
    @(negedge clk);
    read_start = 1'b1;
    word_count = 0;
    @(negedge clk);
    read_start = 1'b0;
    wait (!read_busy);
    @(negedge clk);
    check(word_count == 515, $sformatf("block has %0d words", word_count));
  endtask

  task automatic check_samples(input int first_cycle, input string what);
    int errors;
    errors = 0;
    for (int i = 0; i < 512; i++) begin
      if (words[3 + i] !== {history[first_cycle + 2*i + 1], history[first_cycle + 2*i]}) begin
        errors++;
        if (errors <= 4)
          $display("  %s: word %0d is %h, expected %h%h", what, 3 + i, words[3 + i],
                   history[first_cycle + 2*i + 1], history[first_cycle + 2*i]);
      end
    end
    check(errors == 0, $sformatf("%s: %0d sample words differ", what, errors));
  endtask

  task automatic check_block(input int pre, input int trigger_cycle, input string what);
    check(words[0] == {6'd0, 10'(pre), 13'd0, 3'(CHANNEL)},
          $sformatf("%s: first word %h", what, words[0]));
    check(words[1] == 32'(trigger_cycle),
          $sformatf("%s: trigger time %0d, expected %0d", what, words[1], trigger_cycle));
    check(words[2] == 32'd0, $sformatf("%s: third word %h", what, words[2]));
    check_samples(trigger_cycle - pre, what);
  endtask

  // Arm, let the planned trigger come, and read the block
  task automatic capture(input int pre, input int source, input int early, input int late,
                         input string what);
    logic [31:0] rdata;
    logic [3:0]  error;
    int          armed_at, trigger_cycle;
    access(1'b1, 8'h04, ctrl_word(pre, source, 1'b1, 1'b0), rdata, error, armed_at);
    check(error == 4'd0, $sformatf("%s: arm write error %0d", what, error));

    // Samples are recorded from two cycles after the write, so a trigger
    // before the pre-trigger count is ignored
    if (pre > 0)
      plan(armed_at + 2 + pre - 1 - early, source);
    trigger_cycle = armed_at + 2 + pre + late;
    plan(trigger_cycle, source);
    plan(trigger_cycle + 1, source);
    repeat (pre + late + 1100) @(negedge clk);

    access(1'b0, 8'h05, 32'd0, rdata, error, armed_at);
    check(rdata == 32'h2, $sformatf("%s: status %h after the capture", what, rdata));
    read_block();
    check_block(pre, trigger_cycle, what);
  endtask

  initial begin
    logic [31:0] rdata;
    logic [3:0]  error;
    int          when, trigger_cycle, soft_trigger, read_cycle;

    for (int i = 0; i < CYCLES; i++)
      trigger_plan[i] = '0;

    $display("smoke_trace_buffer: reset and registers");
    repeat (4) @(negedge clk);
    rst = 1'b0;
    access(1'b0, 8'h04, 32'd0, rdata, error, when);
    check(rdata == 32'd0 && error == 4'd0, "TRACE_CTRL reads zero after reset");
    access(1'b0, 8'h05, 32'd0, rdata, error, when);
    check(rdata == 32'd0 && error == 4'd0, "TRACE_STATUS reads zero after reset");
    access(1'b1, 8'h05, 32'd1, rdata, error, when);
    check(error == 4'd6, "write to TRACE_STATUS ends with READ_ONLY");
    access(1'b0, 8'h07, 32'd0, rdata, error, when);
    check(error == 4'd5, "read of an unknown offset ends with DECODE");
    access(1'b1, 8'h04, ctrl_word(300, 2, 1'b0, 1'b0), rdata, error, when);
    access(1'b0, 8'h04, 32'd0, rdata, error, when);
    check(rdata == ctrl_word(300, 2, 1'b0, 1'b0), $sformatf("TRACE_CTRL reads back %h", rdata));

    $display("smoke_trace_buffer: captures from each source");
    capture(100, 0, 5, 40, "own, pre 100");
    random_ready = 1'b1;
    capture(0, 1, 0, 7, "any, pre 0");
    capture(1023, 2, 10, 3, "trig_in, pre 1023");
    capture(1, 0, 0, 0, "own, pre 1");
    random_ready = 1'b0;

    $display("smoke_trace_buffer: software trigger with the ARM");
    access(1'b1, 8'h04, ctrl_word(200, 3, 1'b1, 1'b1), rdata, error, when);
    repeat (1300) @(negedge clk);
    access(1'b0, 8'h05, 32'd0, rdata, error, trigger_cycle);
    check(rdata == 32'h2, $sformatf("software capture status %h", rdata));
    read_block();
    soft_trigger = when + 2 + 200;
    check_block(200, soft_trigger, "software");

    $display("smoke_trace_buffer: ARM during a readout");
    random_ready = 1'b1;
    @(negedge clk);
    read_start = 1'b1;
    word_count = 0;
    @(negedge clk);
    read_start = 1'b0;
    repeat (20) @(negedge clk);
    access(1'b1, 8'h04, ctrl_word(50, 0, 1'b1, 1'b0), rdata, error, when);
    access(1'b0, 8'h05, 32'd0, rdata, error, when);
    check(rdata == 32'h5, $sformatf("status %h while the ARM waits", rdata));
    wait (!read_busy);
    @(negedge clk);
    check(word_count == 515, "readout completes after the ARM");
    check_block(200, soft_trigger, "readout before the ARM");
    when = now;
    trigger_cycle = when + 60;
    plan(trigger_cycle, 0);
    repeat (1200) @(negedge clk);
    access(1'b0, 8'h05, 32'd0, rdata, error, when);
    check(rdata == 32'h2, $sformatf("status %h after the deferred capture", rdata));
    read_block();
    check_block(50, trigger_cycle, "deferred ARM");

    $display("smoke_trace_buffer: readout stops a running capture");
    access(1'b1, 8'h04, ctrl_word(10, 2, 1'b1, 1'b0), rdata, error, when);
    repeat (2000) @(negedge clk);
    access(1'b0, 8'h05, 32'd0, rdata, error, when);
    check(rdata == 32'h1, $sformatf("status %h while waiting for a trigger", rdata));
    read_cycle = now + 2;
    read_block();
    access(1'b0, 8'h05, 32'd0, rdata, error, when);
    check(rdata == 32'h0, $sformatf("status %h after the stopped capture", rdata));
    check(words[0] == {29'd0, 3'(CHANNEL)}, $sformatf("stopped capture first word %h", words[0]));
    check(words[1] == 32'd0, $sformatf("stopped capture trigger time %h", words[1]));
    check_samples(read_cycle - 1024, "stopped capture");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #2ms;
    $display("smoke_trace_buffer: timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
