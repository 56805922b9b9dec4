// Core register decode smoke test

`timescale 1ns / 1ps

module smoke_core_regs;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = !clk;

  int passed = 0;
  int failed = 0;

  task automatic check(input string what, input logic ok);
    if (ok) passed++;
    else begin
      failed++;
      $display("FAIL: %s", what);
    end
  endtask

  // Unit under test
  logic             clearing = 1'b1;
  logic             tgt_req = 1'b0;
  logic             tgt_write = 1'b0;
  logic [15:0]      tgt_addr = '0;
  logic [31:0]      tgt_wdata = '0;
  logic             tgt_ack;
  logic [31:0]      tgt_rdata;
  logic [3:0]       tgt_error;
  logic             unit_write;
  logic [7:0]       unit_addr;
  logic [31:0]      unit_wdata;
  logic             run_reg_req;
  logic             run_reg_ack;
  logic [31:0]      run_reg_rdata;
  logic [3:0]       run_reg_error;
  logic [7:0]       channel_reg_req;
  logic [7:0]       channel_reg_ack;
  logic [7:0][31:0] channel_reg_rdata;
  logic [7:0][3:0]  channel_reg_error;
  logic [7:0]       trace_reg_req;
  logic [7:0]       trace_reg_ack;
  logic [7:0][31:0] trace_reg_rdata;
  logic [7:0][3:0]  trace_reg_error;

  core_regs dut (.*);

  // Units answer one cycle after a request with a value naming themselves
  logic [7:0] channel_writes;
  logic [7:0] trace_writes;

  always @(posedge clk) begin
    run_reg_ack   <= run_reg_req;
    run_reg_rdata <= {16'hA000, 8'd0, unit_addr};
    run_reg_error <= 4'd0;
    for (int c = 0; c < 8; c++) begin
      channel_reg_ack[c]   <= channel_reg_req[c];
      channel_reg_rdata[c] <= {16'hC000 + 16'(c), 8'd0, unit_addr};
      channel_reg_error[c] <= (unit_write && unit_addr == 8'h30) ? 4'd6 : 4'd0;
      trace_reg_ack[c]     <= trace_reg_req[c];
      trace_reg_rdata[c]   <= {16'hD000 + 16'(c), 8'd0, unit_addr};
      trace_reg_error[c]   <= 4'd0;
      if (channel_reg_req[c] && unit_write) channel_writes[c] <= 1'b1;
      if (trace_reg_req[c] && unit_write) trace_writes[c] <= 1'b1;
    end
  end

  logic [31:0] answer_data;
  logic [3:0]  answer_error;

  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] data);
    int guard = 0;
    tgt_req   <= 1'b1;
    tgt_write <= write;
    tgt_addr  <= address;
    tgt_wdata <= data;
    @(posedge clk);
    tgt_req <= 1'b0;
    while (!tgt_ack && guard < 20) begin
      @(posedge clk);
      guard++;
    end
    check($sformatf("access to %h answered", address), tgt_ack);
    answer_data  = tgt_rdata;
    answer_error = tgt_error;
    @(posedge clk);
  endtask

  initial begin
    repeat (3) @(posedge clk);
    rst <= 1'b0;

    $display("core_regs: first cycle after reset, clear running");
    access(1'b0, 16'h1000, 32'd0);
    check("BUSY while clearing", answer_error == 4'd4);

    clearing <= 1'b0;
    @(posedge clk);

    $display("core_regs: global register");
    access(1'b0, 16'h1012, 32'd0);
    check("run_control answers with its offset", answer_data == 32'hA000_0012 && answer_error == 4'd0);

    $display("core_regs: channel and trace registers");
    access(1'b0, 16'h1100 + 16'h40 * 3 + 16'h0A, 32'd0);
    check("channel 3 offset 0x0A", answer_data == 32'hC003_000A);
    access(1'b0, 16'h1100 + 16'h40 * 7 + 16'h05, 32'd0);
    check("trace buffer 7 offset 0x05", answer_data == 32'hD007_0005);
    access(1'b0, 16'h1100 + 16'h3F, 32'd0);
    check("channel 0 offset 0x3F", answer_data == 32'hC000_003F);

    $display("core_regs: broadcast");
    channel_writes = '0;
    trace_writes   = '0;
    access(1'b1, 16'h1301, 32'h1234);
    check("broadcast write reaches every channel", channel_writes == 8'hFF && trace_writes == 8'h00);
    channel_writes = '0;
    access(1'b1, 16'h1304, 32'h1);
    check("broadcast to 0x04 reaches every trace buffer", trace_writes == 8'hFF && channel_writes == 8'h00);
    access(1'b1, 16'h1330, 32'h1);
    check("broadcast write reports the unit error", answer_error == 4'd6);
    access(1'b0, 16'h1301, 32'd0);
    check("broadcast read ends with DECODE", answer_error == 4'd5);

    $display("core_regs: unmapped addresses");
    access(1'b0, 16'h1340, 32'd0);
    check("0x1340 ends with DECODE", answer_error == 4'd5);
    access(1'b1, 16'h2000, 32'd0);
    check("0x2000 ends with DECODE", answer_error == 4'd5);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
