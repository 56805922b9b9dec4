// ADC setup port smoke test

`timescale 1ns/1ps

module smoke_spi #(
  parameter bit EARLY_RELEASE = 1'b0
);

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #10 clk = ~clk;

  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [3:0]  reg_error;
  logic [1:0]  adc_sclk, adc_csn, adc_sdio_out, adc_sdio_oe, adc_pdwn;
  logic [1:0]  adc_sdio_in;

  spi_master #(
    .EARLY_RELEASE(EARLY_RELEASE)
  ) dut (
    .clk         (clk),
    .rst         (rst),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .reg_error   (reg_error),
    .adc_sclk    (adc_sclk),
    .adc_csn     (adc_csn),
    .adc_sdio_out(adc_sdio_out),
    .adc_sdio_oe (adc_sdio_oe),
    .adc_sdio_in (adc_sdio_in),
    .adc_pdwn    (adc_pdwn)
  );

  // SDIO pads with the pull-up of the pinout
  wire adc_a_sdio, adc_b_sdio;

  pullup (adc_a_sdio);
  pullup (adc_b_sdio);

  assign adc_a_sdio     = adc_sdio_oe[0] ? adc_sdio_out[0] : 1'bz;
  assign adc_b_sdio     = adc_sdio_oe[1] ? adc_sdio_out[1] : 1'bz;
  assign adc_sdio_in[0] = adc_a_sdio;
  assign adc_sdio_in[1] = adc_b_sdio;

  adc_spi_model #(.NAME("ADC A")) adc_a (
    .sclk      (adc_sclk[0]),
    .csn       (adc_csn[0]),
    .sdio      (adc_a_sdio),
    .pdwn      (adc_pdwn[0]),
    .line_error(1'b0)
  );

  adc_spi_model #(.NAME("ADC B")) adc_b (
    .sclk      (adc_sclk[1]),
    .csn       (adc_csn[1]),
    .sdio      (adc_b_sdio),
    .pdwn      (adc_pdwn[1]),
    .line_error(1'b0)
  );

  // Count control cycles with SDIO driven from both ends
  int contention = 0;

  always @(posedge clk)
    if ((adc_sdio_oe[0] && adc_a.driving) || (adc_sdio_oe[1] && adc_b.driving))
      contention++;

  // Note where each read hands the line over, in SCLK rises seen and time since the last
  realtime release_after [2];
  int      release_edge  [2];

  always @(negedge adc_sdio_oe[0])
    if (!adc_csn[0]) begin
      release_after[0] = $realtime - adc_a.last_rise;
      release_edge[0]  = adc_a.edges;
    end

  always @(negedge adc_sdio_oe[1])
    if (!adc_csn[1]) begin
      release_after[1] = $realtime - adc_b.last_rise;
      release_edge[1]  = adc_b.edges;
    end

  int passed = 0;
  int failed = 0;

  task automatic check(input string name, input logic ok);
    if (ok) begin
      passed++;
      $display("  pass  %s", name);
    end else begin
      failed++;
      $display("  FAIL  %s", name);
    end
  endtask

  logic [3:0] error;

  task automatic access(input logic write, input logic [7:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata);
    @(posedge clk);
    reg_req   <= 1'b1;
    reg_write <= write;
    reg_addr  <= addr;
    reg_wdata <= wdata;
    @(posedge clk);
    reg_req <= 1'b0;
    @(posedge clk);
    rdata = reg_rdata;
    error = reg_error;
  endtask

  task automatic wait_idle();
    logic [31:0] rdata;
    do
      access(1'b0, 8'h08, 0, rdata);
    while (rdata[8]);
  endtask

  // Read one ADC register and check the hand-over of SDIO
  task automatic read_register(input int adc, input logic [12:0] address, input logic [7:0] expected);
    logic [31:0] rdata;
    string       name;
    name              = adc == 0 ? "A" : "B";
    release_edge[adc] = -1;
    access(1'b1, 8'h09, 32'(address), rdata);
    access(1'b1, 8'h08, 32'h5 | (32'(adc) << 1), rdata);
    wait_idle();
    access(1'b0, 8'h0A, 0, rdata);
    check($sformatf("ADC %s register %04h read into SPI_DATA (%02h)", name, address, rdata[7:0]),
          rdata == 32'(expected));
    check($sformatf("ADC %s read frame at %04h", name, address),
          (adc == 0 ? adc_a.last_read && adc_a.last_address == address
                    : adc_b.last_read && adc_b.last_address == address));
    check($sformatf("SDIO released %0.0f ns after SCLK rise %0d", release_after[adc], release_edge[adc]),
          release_edge[adc] == 16 && release_after[adc] == 100.0);
  endtask

  logic [31:0] rdata;
  time         start_time;
  time         end_time;

  initial begin
    if (EARLY_RELEASE)
      $display("smoke_spi: start, SDIO released on the sixteenth SCLK rise as in release 1.0");
    else
      $display("smoke_spi: start, SDIO released on the SCLK fall after the sixteenth rise");
    #55 rst = 1'b0;

    $display("write to ADC A");
    access(1'b1, 8'h09, 32'h0000_0123, rdata);
    access(1'b1, 8'h0A, 32'h0000_0081, rdata);
    access(1'b1, 8'h08, 32'h0000_0001, rdata);
    access(1'b0, 8'h08, 0, rdata);
    check("busy during the transfer", rdata[8]);
    wait_idle();
    check("ADC A applies one whole write frame", adc_a.frames == 1 && adc_a.writes == 1 && adc_a.aborted == 0);
    check($sformatf("address and data (%04h, %02h)", adc_a.last_address, adc_a.last_data),
          adc_a.last_address == 13'h0123 && adc_a.registers[13'h0123] == 8'h81);
    check("ADC B untouched", adc_b.frames == 0 && adc_b.aborted == 0 && adc_csn[1] && !adc_sclk[1]);

    // Odd and even last address bits, since a release onto the pull-up moves
    // the line only after a 0
    $display("read from ADC B");
    adc_b.registers[13'h1FFF] = 8'hC3;
    read_register(1, 13'h1FFF, 8'hC3);

    $display("read from ADC A");
    read_register(0, 13'h0042, 8'h42 ^ 8'hA5);
    read_register(0, 13'h0123, 8'h81);

    $display("SCLK rate and SDIO timing at both models");
    access(1'b1, 8'h09, 32'h0000_0A5A, rdata);
    access(1'b1, 8'h08, 32'h0000_0007, rdata);
    @(negedge adc_csn[1]);
    start_time = $time;
    @(posedge adc_csn[1]);
    end_time = $time;
    wait_idle();
    check($sformatf("5 MHz clock (frame of %0d ns)", end_time - start_time), (end_time - start_time) >= 24 * 200);
    check("no bus contention", contention == 0);
    check($sformatf("ADC A model sees setup, hold and pulse widths met (%0d errors)", adc_a.errors),
          adc_a.errors == 0 && adc_a.aborted == 0);
    check($sformatf("ADC B model sees setup, hold and pulse widths met (%0d errors)", adc_b.errors),
          adc_b.errors == 0 && adc_b.aborted == 0);

    $display("power-down and registers");
    access(1'b1, 8'h0C, 32'h0000_0002, rdata);
    @(posedge clk);
    @(posedge clk);
    check("ADC B powered down", adc_pdwn == 2'b10 && adc_b.power_downs == 1 && adc_a.power_downs == 0);
    access(1'b0, 8'h0B, 0, rdata);
    check("unknown offset", error == 4'd5);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #500000;
    $display("time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
