// ADC setup port smoke test

module smoke_spi;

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

  spi_master dut (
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

  // ADC model: take bits on rising edges, and after a read instruction drive
  // the register value on falling edges, most significant bit first
  logic [23:0] shifted   [0:1];
  int          edges     [0:1];
  logic [7:0]  value     [0:1];
  logic [1:0]  drive     = 2'b00;
  logic [1:0]  reading   = 2'b00;
  logic [1:0]  drive_bit = 2'b00;
  int          contention = 0;

  for (genvar i = 0; i < 2; i++) begin : adc
    always @(negedge adc_csn[i]) begin
      edges[i]     = 0;
      shifted[i]   = '0;
      drive[i]     = 1'b0;
    end
    always @(posedge adc_sclk[i]) begin
      if (!adc_csn[i]) begin
        shifted[i] = {shifted[i][22:0], drive[i] ? drive_bit[i] : adc_sdio_out[i]};
        edges[i]++;
      end
    end
    always @(negedge adc_sclk[i]) begin
      if (!adc_csn[i] && edges[i] == 16)
        reading[i] = shifted[i][15];
      if (!adc_csn[i] && edges[i] >= 16 && edges[i] < 24 && reading[i]) begin
        drive[i]     = 1'b1;
        drive_bit[i] = value[i][7 - (edges[i] - 16)];
      end
    end
    always @(posedge adc_csn[i]) drive[i] = 1'b0;
    always @(posedge clk) if (drive[i] && adc_sdio_oe[i]) contention++;
    assign adc_sdio_in[i] = drive[i] ? drive_bit[i] : adc_sdio_out[i];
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

  logic [31:0] rdata;
  time         start_time;
  time         end_time;

  initial begin
    value[0] = 8'h5A;
    value[1] = 8'hC3;
    #55 rst = 1'b0;

    $display("write to ADC A");
    access(1'b1, 8'h09, 32'h0000_0123, rdata);
    access(1'b1, 8'h0A, 32'h0000_0081, rdata);
    access(1'b1, 8'h08, 32'h0000_0001, rdata);
    start_time = $time;
    access(1'b0, 8'h08, 0, rdata);
    check("busy during the transfer", rdata[8]);
    wait_idle();
    check("24 clock edges", edges[0] == 24);
    check($sformatf("instruction and data (%h)", shifted[0]), shifted[0] == {1'b0, 2'b00, 13'h0123, 8'h81});
    check("ADC B untouched", adc_csn[1] && !adc_sclk[1]);

    $display("read from ADC B");
    access(1'b1, 8'h09, 32'h0000_1FFF, rdata);
    access(1'b1, 8'h08, 32'h0000_0007, rdata);
    @(negedge adc_csn[1]);
    start_time = $time;
    @(posedge adc_csn[1]);
    end_time = $time;
    wait_idle();
    access(1'b0, 8'h0A, 0, rdata);
    check("read data in SPI_DATA", rdata == 32'h0000_00C3);
    check("read instruction", shifted[1][23:8] == {1'b1, 2'b00, 13'h1FFF});
    check("no bus contention", contention == 0);
    check("5 MHz clock", (end_time - start_time) >= 24 * 200);

    $display("power-down and registers");
    access(1'b1, 8'h0C, 32'h0000_0002, rdata);
    @(posedge clk);
    @(posedge clk);
    check("ADC B powered down", adc_pdwn == 2'b10);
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
