// Trace buffer check

`timescale 1ns/1ps

module trace_check;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic [13:0] sample = '0;
  logic        inh = 1'b0;
  logic        own_trigger = 1'b0;
  logic [47:0] timestamp = '0;
  logic        reg_req = 1'b0, reg_write = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [3:0]  reg_error;
  logic        read_start = 1'b0, read_busy, read_valid, read_ready = 1'b1;
  logic [31:0] read_data;

  int passed = 0;
  int failed = 0;

  trace_buffer #(.CHANNEL(5)) dut (
    .clk(clk), .rst(rst), .sample(sample), .inh(inh), .own_trigger(own_trigger),
    .any_trigger(1'b0), .ext_trigger(1'b0), .timestamp(timestamp),
    .reg_req(reg_req), .reg_write(reg_write), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
    .reg_ack(reg_ack), .reg_rdata(reg_rdata), .reg_error(reg_error),
    .read_start(read_start), .read_busy(read_busy), .read_data(read_data),
    .read_valid(read_valid), .read_ready(read_ready)
  );

  always #5 clk = !clk;

  // Count samples as a ramp, with the timestamp
  always_ff @(posedge clk) begin
    sample    <= sample + 14'd1;
    timestamp <= timestamp + 48'd1;
  end

  task automatic check(input string name, input logic condition);
    if (condition) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    @(posedge clk);
    reg_req   <= 1'b1;
    reg_write <= 1'b1;
    reg_addr  <= address;
    reg_wdata <= data;
    @(posedge clk);
    reg_req   <= 1'b0;
    reg_write <= 1'b0;
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] data);
    @(posedge clk);
    reg_req  <= 1'b1;
    reg_addr <= address;
    @(posedge clk);
    reg_req <= 1'b0;
    @(negedge clk);
    data = reg_rdata;
  endtask

  logic [31:0] words [515];
  logic [31:0] status;
  logic [13:0] trigger_sample;
  logic [31:0] trigger_stamp;
  int          count;
  int          errors;

  initial begin
    repeat (4) @(posedge clk);
    rst <= 1'b0;

    // Arm with 100 pre-trigger samples and trigger on the own channel
    $display("arming with 100 pre-trigger samples");
    write_register(8'h04, 32'h0064_0001);
    repeat (300) @(posedge clk);
    own_trigger    <= 1'b1;
    trigger_sample <= sample + 14'd1;
    trigger_stamp  <= timestamp[31:0] + 32'd1;
    @(posedge clk);
    own_trigger <= 1'b0;
    repeat (1000) @(posedge clk);
    read_register(8'h05, status);
    check("done after the post-trigger samples", status[1:0] == 2'b10);

    // Read out, with the consumer stalling now and then
    $display("reading out");
    @(posedge clk);
    read_start <= 1'b1;
    @(posedge clk);
    read_start <= 1'b0;
    count = 0;
    while (count < 515) begin
      read_ready <= ($urandom % 4) != 0;
      @(posedge clk);
      if (read_valid && read_ready) begin
        words[count] = read_data;
        count++;
      end
    end
    read_ready <= 1'b1;
    repeat (4) @(posedge clk);
    check("readout idle at the end", !read_busy);
    check("header word 1 holds channel and position", words[0] == {6'd0, 10'd100, 13'd0, 3'd5});
    check("header word 2 holds the trigger time", words[1] == trigger_stamp);
    check("header word 3 is zero", words[2] == 32'd0);

    // The trigger bit sits at the position and the samples are a ramp
    errors = 0;
    for (int i = 0; i < 1024; i++) begin
      logic [15:0] value;
      value = (i % 2 == 0) ? words[3 + i / 2][15:0] : words[3 + i / 2][31:16];
      if (value[13:0] != 14'(trigger_sample - 14'd100 + 14'(i))) errors++;
      if (value[15] != (i == 100)) errors++;
    end
    check("samples in order around the trigger", errors == 0);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
