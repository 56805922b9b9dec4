// ADC setup over SPI and power-down

  localparam int SPI_CTRL      = 16'h0008;
  localparam int SPI_ADDR      = 16'h0009;
  localparam int SPI_DATA      = 16'h000A;
  localparam int ADC_PDWN      = 16'h000C;
  localparam int RX_LOSS_COUNT = 16'h0021;

  // Where the self-checks find their planted faults
  string bad_inputs;

  initial begin
    if (!$value$plusargs("bad_inputs=%s", bad_inputs))
      bad_inputs = "tests/cases/top";
  end

  // Read the faults of one scenario, one fault a line. A line that does not
  // parse fails the run, so a fault is never left out by a typo.
  string planted_kind [$];
  int    planted_first [$];
  int    planted_second [$];

  function automatic bit load_planted(input string file_name);
    int    file;
    string line;
    string kind;
    int    first;
    int    second;
    planted_kind.delete();
    planted_first.delete();
    planted_second.delete();
    if (!$test$plusargs("selfcheck"))
      return 1'b1;
    file = $fopen({bad_inputs, "/", file_name}, "r");
    if (file == 0) begin
      check(1'b0, $sformatf("open %s/%s", bad_inputs, file_name));
      return 1'b0;
    end
    while ($fgets(line, file) > 0) begin
      if (comment_line(line))
        continue;
      first  = -1;
      second = -1;
      if ($sscanf(line, "%s", kind) != 1) begin
        check(1'b0, $sformatf("parse %s", file_name), line);
        $fclose(file);
        return 1'b0;
      end
      if ($sscanf(line, "%s %d %d", kind, first, second) != 3) begin
        second = -1;
        if ($sscanf(line, "%s %d", kind, first) != 2)
          first = -1;
      end
      planted_kind.push_back(kind);
      planted_first.push_back(first);
      planted_second.push_back(second);
      $display("selfcheck: planting %s %0d %0d from %s", kind, first, second, file_name);
    end
    $fclose(file);
    if (planted_kind.size() == 0)
      check(1'b0, $sformatf("faults in %s", file_name));
    return planted_kind.size() > 0;
  endfunction

  function automatic bit planted(input string kind, input int first = -1, input int second = -1);
    foreach (planted_kind[index])
      if (planted_kind[index] == kind && (first < 0 || planted_first[index] == first)
          && (second < 0 || planted_second[index] == second))
        return 1'b1;
    return 1'b0;
  endfunction

  // ADC serial ports

  logic [1:0] spi_line_error = 2'b00;
  logic [1:0] spi_sclk_glitch = 2'b00;

  adc_spi_model #(.NAME("ADC A")) adc_a_port (
    .sclk      (adc_a_sclk | spi_sclk_glitch[0]),
    .csn       (adc_a_csn),
    .sdio      (adc_a_sdio),
    .pdwn      (adc_a_pdwn),
    .line_error(spi_line_error[0])
  );

  adc_spi_model #(.NAME("ADC B")) adc_b_port (
    .sclk      (adc_b_sclk | spi_sclk_glitch[1]),
    .csn       (adc_b_csn),
    .sdio      (adc_b_sdio),
    .pdwn      (adc_b_pdwn),
    .line_error(spi_line_error[1])
  );

  // SPI results of both models, A in index 0
  function automatic int spi_frames(input int adc);
    return adc == 0 ? adc_a_port.frames : adc_b_port.frames;
  endfunction

  function automatic int spi_aborted(input int adc);
    return adc == 0 ? adc_a_port.aborted : adc_b_port.aborted;
  endfunction

  function automatic int spi_errors(input int adc);
    return adc == 0 ? adc_a_port.errors : adc_b_port.errors;
  endfunction

  function automatic logic [7:0] spi_register(input int adc, input int address);
    return adc == 0 ? adc_a_port.registers[address] : adc_b_port.registers[address];
  endfunction

  // Wait until SPI_CTRL no longer shows busy
  task automatic spi_wait(output logic [31:0] control);
    longint deadline;
    deadline = ref_edges + 3000;
    do
      register_read(SPI_CTRL, control);
    while (control[8] && ref_edges < deadline);
  endtask

  // Write one ADC register and check the frame at the model
  task automatic spi_write(input int adc, input int address, input logic [7:0] data, input string what);
    int          frames_before [2];
    logic [31:0] control;
    for (int index = 0; index < 2; index++)
      frames_before[index] = spi_frames(index);
    register_write(SPI_ADDR, 32'(address));
    register_write(SPI_DATA, 32'(data));
    register_write(SPI_CTRL, 32'h1 | (32'(adc) << 1));
    spi_wait(control);
    check(!control[8] && spi_frames(adc) == frames_before[adc] + 1 && spi_frames(1 - adc) == frames_before[1 - adc]
          && spi_register(adc, address) == data, what,
          $sformatf("SPI_CTRL %h, %0d and %0d frames, register %04h holds %02h", control,
                    spi_frames(adc) - frames_before[adc], spi_frames(1 - adc) - frames_before[1 - adc], address,
                    spi_register(adc, address)));
  endtask

  // Read one ADC register through SPI_DATA
  task automatic spi_read(input int adc, input int address, output logic [7:0] value);
    logic [31:0] control;
    logic [31:0] data;
    register_write(SPI_ADDR, 32'(address));
    register_write(SPI_CTRL, 32'h5 | (32'(adc) << 1));
    spi_wait(control);
    register_read(SPI_DATA, data);
    value = data[7:0];
  endtask

  // SDIO driven by the master and the model at once, seen at every control edge
  int spi_contention = 0;

`ifndef TB_TOP_NETLIST
  always @(posedge dut.clk_ctrl)
    if ((dut.spi_sdio_oe[0] && adc_a_port.driving) || (dut.spi_sdio_oe[1] && adc_b_port.driving))
      spi_contention++;
`endif

  // Scenario l: ADC setup through SPI frames, read-back and power-down
  task automatic scenario_adc_setup();
    logic [31:0] value;
    logic [31:0] loss_before;
    logic [31:0] align_a;
    logic [7:0]  data;
    int          frames_before [2];
    int          errors_before [2];
    int          aborted_before [2];
    int          downs_before [2];
    longint      deadline;
    bit          stayed_aligned;
    bit          busy_seen;
    int          first_reply;
    string       detail;
    $display("scenario l: ADC setup over SPI and power-down");
    scenario_tag = "l";
    if (!load_planted("setup_bad.txt"))
      return;
    for (int index = 0; index < 2; index++) begin
      errors_before[index]  = spi_errors(index);
      aborted_before[index] = spi_aborted(index);
      downs_before[index]   = index == 0 ? adc_a_port.power_downs : adc_b_port.power_downs;
    end

    // Write a register of each ADC. With +selfcheck a line fault corrupts
    // the frames of the ADCs named in the fault file.
    spi_line_error = {planted("line_error", 1), planted("line_error", 0)};
    spi_write(0, 16'h0123, 8'h3C, "setup: ADC A applies the write frame built from SPI_ADDR and SPI_DATA");
    spi_write(1, 16'h1F0A, 8'hC5, "setup: ADC B applies the write frame built from SPI_ADDR and SPI_DATA");

    // Read both back, and an unwritten register of ADC B
    spi_read(0, 16'h0123, data);
    check(data == spi_register(0, 16'h0123), "setup: SPI read of ADC A returns the register in SPI_DATA",
          $sformatf("%02h, model %02h", data, spi_register(0, 16'h0123)));
    spi_read(1, 16'h1F0A, data);
    check(data == 8'hC5, "setup: SPI read of ADC B returns the register in SPI_DATA", $sformatf("%02h", data));
    spi_read(1, 16'h0042, data);
    check(data == spi_register(1, 16'h0042), "setup: SPI read of an unwritten ADC B register",
          $sformatf("%02h, model %02h", data, spi_register(1, 16'h0042)));
    spi_line_error = 2'b00;

    // Read the SPI registers back over the register bus
    register_command(1'b0, SPI_CTRL, 3);
    detail = "";
    if (!command_answered || command_error != ERROR_OK)
      detail = error_text();
    else if (read_data[0] != 32'h6 || read_data[1] != 32'h0042 || read_data[2] != 32'(spi_register(1, 16'h0042)))
      detail = $sformatf("SPI_CTRL %h, SPI_ADDR %h, SPI_DATA %h", read_data[0], read_data[1], read_data[2]);
    check(detail == "", "setup: SPI_CTRL, SPI_ADDR and SPI_DATA read back over the register bus", detail);
    register_write(SPI_ADDR, 32'hFFFF_E0A5);
    register_read(SPI_ADDR, value);
    check(value == 32'h0000_00A5, "setup: SPI_ADDR keeps bits 12:0 only", $sformatf("%h", value));

    // A start while busy is ignored, and a SPI_DATA write during a read is
    // overwritten when the read ends. The commands go out together so that
    // they all land inside the frame.
    for (int index = 0; index < 2; index++)
      frames_before[index] = spi_frames(index);
    register_write(SPI_ADDR, 32'h0123);
    first_reply = reply_echo.size();
    host_send({4'd2, 8'd0, 4'd0, 16'(SPI_CTRL)});
    host_send(32'h5);
    host_send({4'd1, 8'd0, 4'd0, 16'(SPI_CTRL)});
    host_send({4'd2, 8'd0, 4'd0, 16'(SPI_CTRL)});
    host_send(32'h3);
    host_send({4'd2, 8'd0, 4'd0, 16'(SPI_DATA)});
    host_send(32'h77);
    deadline = ref_edges + 2000;
    while (reply_echo.size() < first_reply + 4 && ref_edges < deadline)
      @(posedge ref_clk);
    busy_seen = reply_echo.size() >= first_reply + 4 && reply_data[reply_first[first_reply + 1]][8];
    check(busy_seen, "setup: SPI_CTRL shows busy during a transfer");
    spi_wait(value);
    register_read(SPI_DATA, value);
    check(spi_frames(0) == frames_before[0] + 1 && spi_frames(1) == frames_before[1]
          && value == 32'(spi_register(0, 16'h0123)),
          "setup: a start while busy is ignored, and the read result replaces a SPI_DATA write",
          $sformatf("%0d frames to A, %0d to B, SPI_DATA %h", spi_frames(0) - frames_before[0],
                    spi_frames(1) - frames_before[1], value));

    // Framing at both models. With +selfcheck, SCLK of ADC B pulses while
    // its chip select is high.
    if (planted("sclk_glitch", 1)) begin
      spi_sclk_glitch[1] = 1'b1;
      #50;
      spi_sclk_glitch[1] = 1'b0;
    end
    detail = "";
    for (int index = 0; index < 2; index++)
      if (spi_errors(index) != errors_before[index] || spi_aborted(index) != aborted_before[index])
        detail = {detail, $sformatf(" ADC %s %0d errors, %0d cut frames;", index == 0 ? "A" : "B",
                                    spi_errors(index) - errors_before[index],
                                    spi_aborted(index) - aborted_before[index])};
    if (spi_contention != 0)
      detail = {detail, $sformatf(" SDIO driven from both ends in %0d control cycles", spi_contention)};
    check(detail == "", "setup: both ADCs see whole frames with SPI timing and no bus contention", detail);

    // Power down ADC B, which stops its outputs, while ADC A runs on
    register_read(RX_LOSS_COUNT, loss_before);
    register_write(ADC_PDWN, 32'h2);
    register_read(ADC_PDWN, value);
    check(value == 32'h2 && !adc_a_pdwn && adc_b_pdwn, "setup: ADC_PDWN bit 1 powers down ADC B only",
          $sformatf("ADC_PDWN %h, pins %b%b", value, adc_b_pdwn, adc_a_pdwn));
    dco_stop_b = 1'b1;

    // Stay down past one alignment timeout of 4,096 control cycles
    stayed_aligned = 1'b1;
    deadline = ref_edges + 7000;
    while (ref_edges < deadline) begin
      wait_cycles(1000);
      register_command(1'b0, RX_ALIGN_A, 1);
      align_a = command_answered && command_error == ERROR_OK ? read_data[0] : 32'h0;
      stayed_aligned &= align_a[0];
    end
    register_command(1'b0, RX_ALIGN_B, 1);
    check(command_answered && (command_error != ERROR_OK || !read_data[0][0]),
          "setup: ADC B is not aligned while powered down", error_text());
    register_write(ADC_PDWN, 32'h0);
    dco_stop_b = 1'b0;
    check(!adc_a_pdwn && !adc_b_pdwn && adc_b_port.power_downs == downs_before[1] + 1
          && adc_a_port.power_downs == downs_before[0],
          "setup: ADC_PDWN 0 powers both ADCs up", $sformatf("pins %b%b", adc_b_pdwn, adc_a_pdwn));
    wait_aligned("setup: ADC B realigns after power-up");
    check(stayed_aligned, "setup: ADC A stays aligned while ADC B is powered down");
    register_read(RX_LOSS_COUNT, value);
    check(value[15:0] == loss_before[15:0] && value[31:16] == loss_before[31:16] + 16'd1,
          "setup: RX_LOSS_COUNT counts one loss of ADC B and none of ADC A",
          $sformatf("%h, %h before", value, loss_before));
    clear_lost_flags("setup, ADC B power-down");
    register_write(RX_CORE_STATUS, 32'h3C);

    // The stored capture edge must give the calibrated latency again
    run_case("cal");
  endtask
