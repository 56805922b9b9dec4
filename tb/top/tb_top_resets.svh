// Ports in reset and the control PLL loss of lock

  // Ports, each sampled at every edge of its clock. While the logic behind a
  // port is in reset the port must take no transfer. After the release the
  // first transfer is recorded in cycles of that clock, 1 being the first
  // cycle after the reset ends.
  localparam int PORTS = 13;

  localparam int PORT_COMMAND_READ  = 0;
  localparam int PORT_REPLY_WRITE   = 1;
  localparam int PORT_BUS           = 2;
  localparam int PORT_UNITS         = 3;
  localparam int PORT_SPI           = 4;
  localparam int PORT_COMMAND_WRITE = 5;
  localparam int PORT_REPLY_READ    = 6;
  localparam int PORT_UPSTREAM_READ = 7;
  localparam int PORT_BRIDGE_PINS   = 8;
  localparam int PORT_UPSTREAM_WRITE = 9;
  localparam int PORT_CORE_TARGET   = 10;
  localparam int PORT_RX_A_TARGET   = 11;
  localparam int PORT_RX_B_TARGET   = 12;

  string  port_name [PORTS] = '{"command FIFO read (ctrl reset)",
                                "reply FIFO write (ctrl reset)",
                                "register requests to core, rx_a and rx_b (ctrl reset)",
                                "register requests to reset_control and spi_master (ctrl reset)",
                                "ADC SPI pins (ctrl reset)",
                                "command FIFO write (usb reset or both-side reset)",
                                "reply FIFO read (usb reset or both-side reset)",
                                "upstream FIFO read (usb reset or both-side reset)",
                                "bridge strobes WR_N and RD_N (usb reset)",
                                "upstream FIFO write (core reset or both-side reset)",
                                "core register target (core reset)",
                                "rx_a register target (rx_a reset)",
                                "rx_b register target (rx_b reset)"};
  bit     port_watch = 1'b0;
  int     port_edges [PORTS];
  int     port_accepts [PORTS];
  bit     port_held [PORTS];
  int     port_since [PORTS];
  int     first_port [$];
  int     first_cycle [$];

  function automatic void port_step(input int index, input bit in_reset, input bit accept);
    if (!port_watch)
      return;
    if (in_reset) begin
      port_edges[index]++;
      port_held[index]  = 1'b1;
      port_since[index] = 0;
      if (accept) begin
        port_accepts[index]++;
        if (port_accepts[index] <= 5)
          $display("F7 assertion: %s took a transfer in reset at %t", port_name[index], $time);
      end
    end else if (port_held[index]) begin
      port_since[index]++;
      if (accept) begin
        first_port.push_back(index);
        first_cycle.push_back(port_since[index]);
        port_held[index] = 1'b0;
      end
    end
  endfunction

  // Resets and transfers as they stood just before each clock edge, so that
  // the order in which the simulator wakes the processes of one edge never
  // matters. An asynchronous reset that asserts in the same instant as an
  // edge, as the PLL models drop their lock, counts from the next edge on.
  logic [PORTS-1:0] reset_now, reset_before;
  logic [PORTS-1:0] accept_now, accept_before;

  assign reset_now[PORT_COMMAND_READ]   = dut.ctrl_rst;
  assign reset_now[PORT_REPLY_WRITE]    = dut.ctrl_rst;
  assign reset_now[PORT_BUS]            = dut.ctrl_rst;
  assign reset_now[PORT_UNITS]          = dut.ctrl_rst;
  assign reset_now[PORT_SPI]            = dut.ctrl_rst;
  assign reset_now[PORT_COMMAND_WRITE]  = dut.usb_rst || dut.bridge_both_reset;
  assign reset_now[PORT_REPLY_READ]     = dut.usb_rst || dut.bridge_both_reset;
  assign reset_now[PORT_UPSTREAM_READ]  = dut.usb_rst || dut.upstream_both_reset;
  assign reset_now[PORT_BRIDGE_PINS]    = dut.usb_rst;
  assign reset_now[PORT_UPSTREAM_WRITE] = dut.core_rst || dut.upstream_both_reset;
  assign reset_now[PORT_CORE_TARGET]    = dut.core_rst;
  assign reset_now[PORT_RX_A_TARGET]    = dut.rx_rst[0];
  assign reset_now[PORT_RX_B_TARGET]    = dut.rx_rst[1];

  assign accept_now[PORT_COMMAND_READ]   = dut.cmd_valid && dut.cmd_ready;
  assign accept_now[PORT_REPLY_WRITE]    = dut.reply_valid && dut.reply_ready;
  assign accept_now[PORT_BUS]            = dut.bus_req != 3'b000;
  assign accept_now[PORT_UNITS]          = dut.spi_reg_req || dut.reset_reg_req;
  assign accept_now[PORT_SPI]            = dut.spi_csn != 2'b11 || dut.spi_sclk != 2'b00 || dut.spi_sdio_oe != 2'b00;
  assign accept_now[PORT_COMMAND_WRITE]  = dut.command_valid && dut.command_ready;
  assign accept_now[PORT_REPLY_READ]     = dut.reply_usb_valid && dut.reply_usb_ready;
  assign accept_now[PORT_UPSTREAM_READ]  = dut.up_usb_valid && dut.up_usb_ready;
  assign accept_now[PORT_BRIDGE_PINS]    = !dut.usb_wr_n || !dut.usb_rd_n;
  assign accept_now[PORT_UPSTREAM_WRITE] = dut.up_valid && dut.up_ready;
  assign accept_now[PORT_CORE_TARGET]    = dut.tgt_req[0];
  assign accept_now[PORT_RX_A_TARGET]    = dut.tgt_req[1];
  assign accept_now[PORT_RX_B_TARGET]    = dut.tgt_req[2];

  assign #(0.01) reset_before  = reset_now;
  assign #(0.01) accept_before = accept_now;

  always @(posedge dut.clk_ctrl)
    for (int index = PORT_COMMAND_READ; index <= PORT_SPI; index++)
      port_step(index, reset_before[index], accept_before[index]);

  always @(posedge dut.clk_usb)
    for (int index = PORT_COMMAND_WRITE; index <= PORT_BRIDGE_PINS; index++)
      port_step(index, reset_before[index], accept_before[index]);

  always @(posedge dut.clk_core)
    for (int index = PORT_UPSTREAM_WRITE; index <= PORT_CORE_TARGET; index++)
      port_step(index, reset_before[index], accept_before[index]);

  always @(posedge dut.clk_rx_a)
    port_step(PORT_RX_A_TARGET, reset_before[PORT_RX_A_TARGET], accept_before[PORT_RX_A_TARGET]);

  always @(posedge dut.clk_rx_b)
    port_step(PORT_RX_B_TARGET, reset_before[PORT_RX_B_TARGET], accept_before[PORT_RX_B_TARGET]);

  // Counts at the start of a scenario
  int port_edges_start [PORTS];
  int port_accepts_start [PORTS];
  int first_start = 0;

  function automatic void ports_mark();
    for (int index = 0; index < PORTS; index++) begin
      port_edges_start[index]   = port_edges[index];
      port_accepts_start[index] = port_accepts[index];
    end
    first_start = first_port.size();
  endfunction

  // Every listed port must have been seen in reset since the mark, and never
  // taking a transfer then
  task automatic check_ports(input string what, input int mask);
    string detail;
    detail = "";
    for (int index = 0; index < PORTS; index++) begin
      if (!mask[index])
        continue;
      $display("%s: %s, %0d edges in reset, %0d transfers taken, first transfer after the release in cycle %s",
               scenario_tag, port_name[index], port_edges[index] - port_edges_start[index],
               port_accepts[index] - port_accepts_start[index], first_after(index, first_start));
      if (port_edges[index] == port_edges_start[index])
        detail = {detail, $sformatf(" %s never seen in reset;", port_name[index])};
      if (port_accepts[index] != port_accepts_start[index])
        detail = {detail, $sformatf(" %s took %0d transfers in reset;", port_name[index],
                                    port_accepts[index] - port_accepts_start[index])};
    end
    check(detail == "", what, detail);
  endtask

  // First transfers of one port after each release since the given entry
  function automatic string first_after(input int index, input int from);
    string text;
    text = "";
    for (int item = from; item < first_port.size(); item++)
      if (first_port[item] == index)
        text = {text, text == "" ? "" : ", ", $sformatf("%0d", first_cycle[item])};
    return text == "" ? "none" : text;
  endfunction

  // Every port over the whole run, printed with the first transfer after
  // each release
  task automatic check_all_ports();
    string detail;
    int    resets;
    detail = "";
    resets = 0;
    for (int index = 0; index < PORTS; index++) begin
      $display("ports: %s, %0d edges in reset, %0d transfers taken, first transfer after each release in cycle %s",
               port_name[index], port_edges[index], port_accepts[index], first_after(index, 0));
      resets += port_edges[index] > 0;
      if (port_accepts[index] != 0)
        detail = {detail, $sformatf(" %s took %0d transfers in reset;", port_name[index], port_accepts[index])};
    end
    if (resets == 0)
      $display("ports: no reset after power-up in these scenarios, so the port check is not counted");
    else
      check(detail == "", "F7: no port takes a transfer while the logic behind it is in reset, over the whole run",
            detail);
  endtask

  // With +selfcheck, change the first expected list record of each channel
  // named by a list_record fault
  function automatic void corrupt_expected();
    for (int channel = 0; channel < 8; channel++)
      if (planted("list_record", channel))
        foreach (expect_list_record[index])
          if (expect_list_channel[index] == channel) begin
            expect_list_record[index][32] = !expect_list_record[index][32];
            break;
          end
  endfunction

  // Upstream words as the host takes them, kept while a scenario asks
  bit          raw_watch = 1'b0;
  logic [31:0] raw_words [$];

  always @(host_took)
    if (raw_watch)
      raw_words.push_back(host_took_word);

  // Scenario n: the control PLL loses lock in mid-traffic. The reset cuts a
  // register reply on its way up, a reply being written and an SPI frame,
  // and the host has accesses waiting for the release.
  task automatic scenario_ctrl_reset();
    logic [31:0] first_read;
    logic [31:0] second_read;
    logic [31:0] scratch_write;
    logic [31:0] waiting [$];
    logic [31:0] value;
    longint      deadline;
    realtime     lock_lost;
    realtime     released;
    int          first_reply;
    int          discard_before;
    int          truncated_before;
    int          frames_before;
    int          aborted_before;
    int          errors_before;
    int          rising;
    int          found;
    int          truncated;
    int          padded;
    int          kept_words;
    bit          genuine;
    logic [7:0]  register_before;
    string       detail;
    $display("scenario n: control PLL loses lock in mid-traffic");
    scenario_tag = "n";
    if (!load_planted("ctrl_reset_bad.txt"))
      return;

    // Values that the reset must clear, and the frame that it cuts
    register_write(SCRATCH, 32'h5CA7_0001);
    register_write(BUS_TIMEOUT, 32'd3000);
    register_write(SPI_ADDR, 32'h0155);
    register_write(SPI_DATA, 32'h96);
    register_before = spi_register(0, 16'h0155);
    frames_before   = spi_frames(0);
    aborted_before  = spi_aborted(0);
    errors_before   = spi_errors(0);
    discard_before  = status_count(STATUS_COMMAND_DISCARD);
    start_case("coincident");
    truncated_before = status_count(STATUS_TRUNCATED);
    corrupt_expected();
    wait_run_cycle(300);

    // Hold the host inside a 260-word register reply
    first_read  = {4'd1, 8'd255, 4'd0, 16'(SCRATCH)};
    second_read = {4'd1, 8'd255, 4'd0, 16'h0000};
    raw_words.delete();
    raw_watch = 1'b1;
    host_send(first_read);
    deadline = ref_edges + 20000;
    while (!(packet.size() >= 3 && packet[1] == first_read) && ref_edges < deadline)
      @(posedge usb_clk);
    stall_hold = 1'b1;
    check(packet.size() >= 3 && packet[1] == first_read, "ctrl reset: host inside a register reply before the reset");

    // Queue an SPI write, a second long read and a SCRATCH write
    scratch_write = {4'd2, 8'd0, 4'd0, 16'(SCRATCH)};
    host_send({4'd2, 8'd0, 4'd0, 16'(SPI_CTRL)});
    host_send(32'h1);
    host_send(second_read);
    host_send(scratch_write);
    host_send(32'hBAD0_0002);

    // Lose the lock after the tenth SCLK edge, between edges. With
    // +selfcheck the frame is allowed to end first.
    deadline = ref_edges + 20000;
    while (adc_a_csn && ref_edges < deadline)
      @(posedge ref_clk);
    rising = 0;
    while (rising < (planted("frame_complete") ? 24 : 10) && ref_edges < deadline) begin
      @(negedge adc_a_sclk);
      rising++;
    end
    if (planted("frame_complete"))
      @(posedge adc_a_csn);
    $display("ctrl reset: lock lost after %0d SCLK edges, reply FIFO write side in state %0d, %0d reply words up",
             rising, dut.master.state, raw_words.size());
    ports_mark();
    watch_armed = 1'b0;
    @(negedge osc_25m);
    force osc_25m = 1'b0;
    lock_lost = $realtime;
    deadline = ref_edges + 100;
    while (!dut.ctrl_rst && ref_edges < deadline)
      @(posedge ref_clk);
    check(dut.ctrl_rst && !dut.core_rst && !dut.usb_rst && dut.rx_rst == 2'b00,
          "ctrl reset: the loss of lock resets ctrl alone",
          $sformatf("ctrl %b core %b usb %b rx %b", dut.ctrl_rst, dut.core_rst, dut.usb_rst, dut.rx_rst));
    #20;

    // Accesses waiting for the release: local, SPI, reset_control, core, rx_a
    // and rx_b registers
    first_reply = reply_echo.size();
    waiting.delete();
    waiting.push_back({4'd1, 8'd0, 4'd0, 16'(SCRATCH)});
    waiting.push_back({4'd1, 8'd0, 4'd0, 16'(BUS_TIMEOUT)});
    waiting.push_back({4'd1, 8'd2, 4'd0, 16'(SPI_CTRL)});
    waiting.push_back({4'd1, 8'd0, 4'd0, 16'(RESET_STATUS)});
    waiting.push_back({4'd1, 8'd0, 4'd0, 16'(RUN_CTRL)});
    waiting.push_back({4'd1, 8'd0, 4'd0, 16'(RX_ALIGN_A)});
    waiting.push_back({4'd1, 8'd0, 4'd0, 16'(RX_ALIGN_B)});
    waiting.push_back({4'd1, 8'd1, 4'd0, 16'h0010});
    foreach (waiting[index])
      host_send(waiting[index]);
    stall_hold = 1'b0;

    // With +selfcheck a reply write is forced on during the reset, once the
    // control clock runs again
    if (planted("reply_write"))
      fork
        begin
          #3000;
          force dut.reply_valid = 1'b1;
          force dut.reply_ready = 1'b1;
          #200;
          release dut.reply_valid;
          release dut.reply_ready;
        end
      join_none

    // Restart the oscillator after 2 us
    #2000;
    release osc_25m;
    deadline = ref_edges + 2000;
    while (dut.ctrl_rst && ref_edges < deadline)
      @(posedge ref_clk);
    released = $realtime;
    watch_armed = 1'b1;
    $display("ctrl reset: control reset held for %0.3f us", (released - lock_lost) / 1000.0);
    check(!dut.ctrl_rst, "ctrl reset: the control PLL relocks and the reset ends");

    // With +selfcheck the SCRATCH write is made again after the release, as
    // a replay would
    if (planted("replay")) begin
      host_send(scratch_write);
      host_send(32'hBAD0_0002);
    end

    deadline = ref_edges + 20000;
    while (reply_echo.size() < first_reply + waiting.size() && ref_edges < deadline)
      @(posedge ref_clk);
    wait_cycles(200);
    check_ports("F7 ctrl reset: no port takes a transfer while ctrl or the bridge FIFOs are in reset",
                (1 << PORT_COMMAND_READ) | (1 << PORT_REPLY_WRITE) | (1 << PORT_BUS) | (1 << PORT_UNITS)
                | (1 << PORT_SPI) | (1 << PORT_COMMAND_WRITE) | (1 << PORT_REPLY_READ));

    // The waiting accesses end OK with the reset values, in order
    detail = "";
    found  = 0;
    for (int index = first_reply; index < reply_echo.size(); index++) begin
      logic [31:0] data [$];
      if (found >= waiting.size() || reply_echo[index] != waiting[found])
        continue;
      data.delete();
      for (int word = 0; word < reply_words[index]; word++)
        data.push_back(reply_data[reply_first[index] + word]);
      $display("ctrl reset: reply to %h, status %h", reply_echo[index], reply_status[index]);
      if (reply_status[index][15:12] != 4'(ERROR_OK))
        detail = {detail, $sformatf(" %h ends with error %0d;", waiting[found], reply_status[index][15:12])};
      else
        case (found)
          0: if (data[0] != 32'h0) detail = {detail, $sformatf(" SCRATCH %h;", data[0])};
          1: if (data[0] != 32'd4096) detail = {detail, $sformatf(" BUS_TIMEOUT %0d;", data[0])};
          2: if (data[0] != 32'h0 || data[1] != 32'h0 || data[2] != 32'h0)
               detail = {detail, $sformatf(" SPI registers %h %h %h;", data[0], data[1], data[2])};
          3: if (data[0][3:0] != 4'h0 || data[0][6:4] != 3'b111)
               detail = {detail, $sformatf(" RESET_STATUS %h;", data[0])};
          4: if (!data[0][8]) detail = {detail, $sformatf(" RUN_CTRL %h, the run stopped;", data[0])};
          5: if (!data[0][0]) detail = {detail, $sformatf(" RX_ALIGN_A %h;", data[0])};
          6: if (!data[0][0]) detail = {detail, $sformatf(" RX_ALIGN_B %h;", data[0])};
          default: if (data[0] != 32'h0 || data[1] != 32'h0)
                     detail = {detail, $sformatf(" CMD_DISCARDS %0d, BUS_ERRORS %0d;", data[0], data[1])};
        endcase
      found++;
    end
    if (found != waiting.size())
      detail = {detail, $sformatf(" %0d of %0d accesses answered;", found, waiting.size())};
    check(detail == "",
          "ctrl reset: the accesses waiting at the release end OK, with reset values, the run and the receivers going on",
          detail);

    // Commands flushed by the reset never run later
    detail = "";
    for (int index = first_reply; index < reply_echo.size(); index++)
      if (reply_echo[index] == second_read || reply_echo[index] == scratch_write)
        detail = {detail, $sformatf(" reply to %h after the reset;", reply_echo[index])};
    register_read(SCRATCH, value);
    if (value != 32'h0)
      detail = {detail, $sformatf(" SCRATCH %h;", value)};
    check(detail == "", "ctrl reset: commands flushed by the reset are never executed", detail);

    // The cut reply is padded to its length and reported
    truncated = -1;
    foreach (status_code[index])
      if (status_code[index] == STATUS_TRUNCATED)
        truncated = index;
    found = -1;
    for (int index = 0; index + 1 < raw_words.size() && found < 0; index++)
      if (raw_words[index] == {4'd1, 4'd0, 24'd260} && raw_words[index + 1] == first_read)
        found = index;
    padded  = 0;
    genuine = 1'b1;
    kept_words = 0;
    if (found >= 0 && found + 260 <= raw_words.size()) begin
      for (int word = 259; word > 1 && raw_words[found + word] == FILL; word--)
        padded++;
      for (int word = 2; word < 260 - padded; word++)
        genuine &= raw_words[found + word] == (word == 2 ? 32'h5CA7_0001 : 32'h0);
      kept_words = 260 - padded;
    end
    check(status_count(STATUS_TRUNCATED) == truncated_before + 1 && truncated >= 0
          && status_arg1[truncated] == {4'd1, 4'd0, 24'd260} && found >= 0 && padded > 1
          && int'(status_arg2[truncated]) == padded && genuine,
          "ctrl reset: the reply cut by the reset is padded to its length with fill words and reported TRUNCATED",
          $sformatf("%0d TRUNCATED, %0d genuine words then %0d fill words, status %h %0d",
                    status_count(STATUS_TRUNCATED) - truncated_before, kept_words, padded,
                    truncated >= 0 ? status_arg1[truncated] : 32'h0,
                    truncated >= 0 ? status_arg2[truncated] : 32'h0));
    raw_watch = 1'b0;
    found = -1;
    foreach (status_code[index])
      if (status_code[index] == STATUS_COMMAND_DISCARD)
        found = index;
    check(status_count(STATUS_COMMAND_DISCARD) == discard_before + 1 && found >= 0 && status_arg1[found] == 32'h0,
          "ctrl reset: one COMMAND_DISCARD status with no word discarded follows the reset",
          $sformatf("%0d statuses, last counts %0d", status_count(STATUS_COMMAND_DISCARD) - discard_before,
                    found >= 0 ? status_arg1[found] : 32'h0));

    // The SPI frame cut by the reset is dropped, and setup works again
    check(spi_aborted(0) == aborted_before + 1 && spi_frames(0) == frames_before
          && spi_register(0, 16'h0155) == register_before && spi_errors(0) == errors_before,
          "ctrl reset: ADC A drops the SPI frame cut by the reset",
          $sformatf("%0d cut and %0d whole frames, register %02h", spi_aborted(0) - aborted_before,
                    spi_frames(0) - frames_before, spi_register(0, 16'h0155)));
    spi_write(0, 16'h0155, 8'h96, "ctrl reset: ADC setup works after the reset");

    // The run went on untouched
    stop_case();
    drain_case();
    compare_list('hFF);
    compare_pixels('hFF);
    compare_counters('hFF);
    check_protocol();
  endtask

  // Queue a reset of one receiver and reads of its RX_ALIGN behind it. The
  // reads must end OK, then RESET or CLOCK_LOST while the receiver is held,
  // then OK again from the reopening of the handshake on, and none may hang.
  localparam int RX_READS = 60;

  task automatic receiver_reset_reads(input int adc, input string label);
    longint deadline;
    int     first_reply;
    int     stage;
    int     stage_next;
    int     counts [3];
    bit     order_ok;
    string  codes;
    first_reply = reply_echo.size();
    host_send({4'd2, 8'd0, 4'd0, 16'(RESET_CTRL)});
    host_send(32'h2 << adc);
    for (int read = 0; read < RX_READS; read++)
      host_send({4'd1, 8'd0, 4'd0, 16'(adc == 0 ? RX_ALIGN_A : RX_ALIGN_B)});
    deadline = ref_edges + 40000;
    while (reply_echo.size() < first_reply + 1 + RX_READS && ref_edges < deadline)
      @(posedge ref_clk);
    order_ok = reply_echo.size() == first_reply + 1 + RX_READS && reply_status[first_reply][15:12] == 4'(ERROR_OK);
    stage    = 0;
    counts   = '{0, 0, 0};
    codes    = "";
    for (int index = first_reply + 1; index < reply_echo.size(); index++) begin
      int code;
      code = int'(reply_status[index][15:12]);
      case (code)
        ERROR_OK:                      stage_next = stage == 0 ? 0 : 2;
        ERROR_RESET, ERROR_CLOCK_LOST: stage_next = 1;
        default:                       stage_next = 9;
      endcase
      if (stage_next < stage || stage_next == 9)
        order_ok = 1'b0;
      if (stage_next != 9)
        counts[stage_next]++;
      if (codes.len() < 200)
        codes = {codes, $sformatf("%0d", code)};
      stage = stage_next;
    end
    $display("%s: access errors %s", label, codes);
    check(order_ok && counts[1] > 0 && counts[2] > 0,
          $sformatf("%s: reads queued behind the reset end OK, then RESET or CLOCK_LOST, then OK, none lost", label),
          $sformatf("%0d replies of %0d: %0d OK before, %0d errors, %0d OK after", reply_echo.size() - first_reply,
                    1 + RX_READS, counts[0], counts[1], counts[2]));
  endtask

  // Register accesses that end with an error, and a bus timeout
  task automatic register_errors();
    logic [31:0] value;
    logic [31:0] dwell;
    string       detail;
    int          errors [$];
    int          wanted_errors [$];

    // One access each for READ_ONLY and DECODE at rx and core, then an
    // unknown operation
    command_data[0] = 32'h0;
    errors.delete();
    register_command(1'b1, RX_ALIGN_A, 1);
    errors.push_back(command_error);
    register_command(1'b0, 16'h0203, 1);
    errors.push_back(command_error);
    register_command(1'b0, 16'h1500, 1);
    errors.push_back(command_error);
    register_command(1'b0, 16'h1306, 1);
    errors.push_back(command_error);
    register_command(1'b0, 16'h1107, 1);
    errors.push_back(command_error);
    register_command(1'b1, 16'h1130, 1);
    errors.push_back(command_error);
    register_command(1'b1, 16'h1105, 1);
    errors.push_back(command_error);
    wanted_errors = '{6, 5, 5, 5, 5, 6, 6};
    detail = "";
    foreach (wanted_errors[index])
      if (errors[index] != wanted_errors[index])
        detail = {detail, $sformatf(" access %0d ends with %0d, expected %0d;", index, errors[index],
                                    wanted_errors[index])};
    check(detail == "",
          "register errors: READ_ONLY and DECODE from rx_regs, core_regs, a channel and a trace buffer", detail);

    // RX_FRAME_ERRORS reads, and RX_IN_DELAY takes its own target back
    register_read(16'h0101, value);
    register_read(16'h0202, value);
    register_write(16'h0202, value & 32'h7F);
    register_command(1'b0, 16'h0202, 1);
    check(command_answered && command_error == ERROR_OK && read_data[0][6:0] == value[6:0],
          "register errors: RX_IN_DELAY of ADC B reads back its target", error_text());

    // A broadcast write reaches every channel
    command_data[0] = 32'h0;
    register_command(1'b1, 16'h1306, 1);
    detail = command_error == ERROR_OK ? "" : " broadcast write failed;";
    for (int c = 0; c < 8; c++) begin
      register_read(16'h1106 + 16'h40 * c, value);
      if (value != 32'h0)
        detail = {detail, $sformatf(" channel %0d CH_CTRL %h;", c, value)};
    end
    command_data[0] = 32'h1;
    register_command(1'b1, 16'h1306, 1);
    register_read(16'h1106 + 16'h40 * 5, value);
    if (value != 32'h1)
      detail = {detail, " CH_CTRL not restored;"};
    check(detail == "", "register errors: a broadcast write of CH_CTRL reaches all eight channels", detail);

    // An unknown operation gets a DECODE reply and no access
    host_send(32'h3000_1000);
    host_send({4'd1, 8'd0, 4'd0, 16'(SCRATCH)});
    wait_cycles(400);
    detail = "no reply";
    foreach (reply_echo[index])
      if (reply_echo[index] == 32'h3000_1000)
        detail = reply_status[index][15:12] == 4'd5 && reply_status[index][8:0] == 9'd0 ? ""
                 : $sformatf("status %h", reply_status[index]);
    check(detail == "", "register errors: an unknown operation gets a DECODE reply with no access made", detail);

    // BUS_TIMEOUT 0 ends every access before it is sent. A timeout shorter
    // than the core's answer withdraws the access, and the reply then gives
    // what the core did.
    register_read(PIX_CTRL + 1, dwell);
    register_write(BUS_TIMEOUT, 32'h0);
    register_command(1'b0, RUN_CTRL, 1);
    detail = command_error == ERROR_TIMEOUT ? "" : $sformatf(" BUS_TIMEOUT 0 gives %s;", error_text());
    register_write(BUS_TIMEOUT, 32'd3);
    register_command(1'b0, PIX_CTRL + 1, 1);
    if (!(command_error == ERROR_TIMEOUT || command_error == ERROR_OK && read_data[0] == dwell))
      detail = {detail, $sformatf(" BUS_TIMEOUT 3 gives %s, data %h;", error_text(), read_data[0])};
    $display("register errors: PIX_DWELL read with BUS_TIMEOUT 3 ends with %s", error_text());
    register_write(BUS_TIMEOUT, 32'd4096);
    check(detail == "", "register errors: bus timeouts end with TIMEOUT or with the core's own answer", detail);
  endtask

  // Stop the DCO of ADC B right after a read of it is sent, and again while
  // its realignment settles
  task automatic stopped_target();
    logic [31:0] loss_before;
    logic [31:0] value;
    longint      deadline;
    register_read(RX_LOSS_COUNT, loss_before);
    register_write(BUS_TIMEOUT, 32'd40);
    fork
      begin
        deadline = ref_edges + 2000;
        while (!dut.bus_req[2] && ref_edges < deadline)
          @(posedge dut.clk_ctrl);
        dco_stop_b = 1'b1;
      end
    join_none
    register_command(1'b0, RX_ALIGN_B, 1);
    check(command_answered && command_error inside {ERROR_RESET, ERROR_TIMEOUT, ERROR_CLOCK_LOST},
          "stopped rx_b: a read sent just before the DCO stops ends with an error, without a hang", error_text());
    register_write(BUS_TIMEOUT, 32'd4096);
    wait_cycles(300);
    dco_stop_b = 1'b0;

    // Stop it again once the realignment settles, past the settle time
    deadline = ref_edges + 30000;
    while (dut.resets.adc[1].realignment.state != 3'd4 && ref_edges < deadline)
      @(posedge ref_clk);
    check(dut.resets.adc[1].realignment.state == 3'd4, "stopped rx_b: the realignment reaches its settle time");
    dco_stop_b = 1'b1;
    wait_cycles(150);
    dco_stop_b = 1'b0;
    wait_aligned("stopped rx_b: ADC B realigns after a stop during the settle time");
    register_read(RX_LOSS_COUNT, value);
    check(value[15:0] == loss_before[15:0] && value[31:16] == loss_before[31:16] + 16'd1,
          "stopped rx_b: RX_LOSS_COUNT counts the loss once, and the stop during the settle time not again",
          $sformatf("%h, %h before", value, loss_before));
    clear_lost_flags("stopped rx_b");
    register_write(RX_CORE_STATUS, 32'h3C);
  endtask

  // Scenario o: register accesses that end with an error, and a target
  // clock that stops in the middle of an access
  task automatic scenario_register_errors();
    $display("scenario o: register errors and a stopped target clock");
    scenario_tag = "o";
    if (!load_planted("register_errors_bad.txt"))
      return;
    register_errors();
    stopped_target();

    // ADC B keeps its calibrated latency
    start_case("cal");
    corrupt_expected();
    stop_case();
    drain_case();
    compare_list('hFF);
    compare_pixels('hFF);
    compare_counters('hFF);
    check_protocol();
  endtask

  // Scenario q: each receiver reset alone in mid-traffic, with reads queued
  // behind it
  task automatic scenario_receiver_resets();
    logic [31:0] value;
    $display("scenario q: receiver resets alone in mid-traffic");
    scenario_tag = "q";
    if (!load_planted("receiver_resets_bad.txt"))
      return;

    // rx_b reset during the pulser case, ADC A's channels compared with the model
    ports_mark();
    start_case("cal");
    corrupt_expected();
    wait_run_cycle(300);
    receiver_reset_reads(1, "rx_b reset");
    stop_case();
    drain_case(0, 1 << 30);
    compare_list('h0F);
    compare_pixels('h0F, 'hF0);
    compare_counters('h0F);
    check_protocol();
    register_read(RUN_STATUS, value);
    check(value[7:0] == 8'hF0, "rx_b reset: RUN_STATUS flags channels 4 to 7", $sformatf("%h", value));
    check_ports("F7 rx_b reset: the rx_b register target takes no request while rx_b is in reset",
                1 << PORT_RX_B_TARGET);
    wait_aligned("rx_b reset: ADC B realigned");
    clear_lost_flags("rx_b reset");

    // rx_a reset during the pulser case, ADC B's channels compared
    ports_mark();
    start_case("cal");
    corrupt_expected();
    wait_run_cycle(300);
    receiver_reset_reads(0, "rx_a reset");
    stop_case();
    drain_case(0, 1 << 30);
    compare_list('hF0);
    compare_pixels('hF0, 'h0F);
    compare_counters('hF0);
    check_protocol();
    register_read(RUN_STATUS, value);
    check(value[7:0] == 8'h0F, "rx_a reset: RUN_STATUS flags channels 0 to 3", $sformatf("%h", value));
    check_ports("F7 rx_a reset: the rx_a register target takes no request while rx_a is in reset",
                1 << PORT_RX_A_TARGET);
    wait_aligned("rx_a reset: ADC A realigned");
    clear_lost_flags("rx_a reset");
    register_write(RX_CORE_STATUS, 32'h3C);

    // Both ADCs keep their calibrated latency
    run_case("cal");
  endtask

  // usb PLL loses lock inside a pixel record. Only the usb side of the
  // bridge FIFOs is reset, so the cut record is the only packet lost.
  task automatic usb_lock_loss();
    longint      deadline;
    realtime     lock_lost;
    logic [31:0] scratch;
    logic [31:0] scratch_read;
    int          first_reply;
    int          answer;
    int          resync_before;
    int          cut;
    int          resync;
    $display("scenario p: usb PLL loses lock inside a pixel record");
    scenario_tag = "p usb PLL";
    register_read(SCRATCH, scratch);
    start_case(normal_case);
    corrupt_expected();
    deadline = ref_edges + 40000;
    while (!(packet.size() > 3000 && packet[0][31:28] == 4'd2) && ref_edges < deadline)
      @(posedge ref_clk);
    check(packet.size() > 3000, "usb PLL loss: host inside a pixel record before the loss");
    resync_before = status_count(STATUS_USB_RESYNC);
    ports_mark();
    watch_armed = 1'b0;
    @(negedge usb_clk);
    force usb_clk = 1'b0;
    lock_lost = $realtime;

    // The usb reset follows the quiesce, 8 control cycles after the control
    // clock sees the loss
    while (!dut.usb_rst && $realtime < lock_lost + 1000.0)
      #10;
    $display("usb PLL loss: usb reset %0.0f ns after the clock stopped", $realtime - lock_lost);
    check(dut.usb_rst && !dut.ctrl_rst && !dut.core_rst, "usb PLL loss: the loss of lock resets usb alone",
          $sformatf("usb %b ctrl %b core %b", dut.usb_rst, dut.ctrl_rst, dut.core_rst));
    #(lock_lost + 2000.0 - $realtime);
    release usb_clk;
    deadline = ref_edges + 2000;
    while (dut.usb_rst && ref_edges < deadline)
      @(posedge ref_clk);
    watch_armed = 1'b1;

    // The host sends its 512 fill words when it sees USB_RESYNC, and the
    // read goes right behind them. The next pixel record leaves at
    // USB_RESYNC and the reply waits behind it, so STOP is sent before the
    // reply is looked at.
    deadline = ref_edges + 40000;
    while (status_count(STATUS_USB_RESYNC) == resync_before && ref_edges < deadline)
      @(posedge ref_clk);
    first_reply  = reply_echo.size();
    scratch_read = {4'd1, 8'd0, 4'd0, 16'(SCRATCH)};
    host_send(scratch_read);

    cut = -1;
    foreach (pixel_cut[index])
      if (pixel_cut[index] > 0)
        cut = index;
    resync = -1;
    foreach (status_code[index])
      if (status_code[index] == STATUS_USB_RESYNC)
        resync = index;
    check(cut >= 0 && resync >= 0 && pixel_cut[cut] + status_fills[resync] == 16384,
          "usb PLL loss: the fill run completes the cut pixel record and USB_RESYNC follows 16,384 fill words",
          cut < 0 || resync < 0 ? "no cut record or no USB_RESYNC"
                                : $sformatf("%0d + %0d fill words", pixel_cut[cut], status_fills[resync]));

    // The core ran on, so its counters are exact, and the spectra are
    // compared as sums over the uncut records
    stop_case();
    drain_case(1, 1 << 30);
    answer = -1;
    for (int index = first_reply; index < reply_echo.size(); index++)
      if (reply_echo[index] == scratch_read && answer < 0)
        answer = index;
    check(answer >= 0 && reply_status[answer][15:12] == 4'(ERROR_OK) && reply_data[reply_first[answer]] == scratch,
          "usb PLL loss: the first read after the fill runs ends OK, ctrl untouched",
          answer < 0 ? "no reply" : $sformatf("status %h, SCRATCH %h, %h before", reply_status[answer],
                                              reply_data[reply_first[answer]], scratch));
    check_ports("F7 usb PLL loss: no port takes a transfer while usb or the FIFOs to it are in reset",
                (1 << PORT_COMMAND_WRITE) | (1 << PORT_REPLY_READ) | (1 << PORT_UPSTREAM_READ)
                | (1 << PORT_BRIDGE_PINS));
    check_pixel_sums("usb PLL loss: one record per pixel, and the uncut spectra sum to the model's");
    compare_counters('hFF);
    compare_list('hFF);
    check_protocol();
  endtask

  // Every model pixel has exactly one received record, and the spectra of
  // the uncut records add up to the model's spectra of the same pixels
  task automatic check_pixel_sums(input string what);
    longint model_sum [8][2048];
    longint received_sum [8][2048];
    int     count;
    int     number;
    int     words;
    string  detail;
    detail = "";
    foreach (model_sum[c, bin]) begin
      model_sum[c][bin]    = 0;
      received_sum[c][bin] = 0;
    end
    foreach (expect_pixel_number[record]) begin
      count = 0;
      foreach (pixel_first[index])
        if (pixel_words[pixel_first[index] + 1] == 32'(expect_pixel_number[record]))
          count++;
      if (count != 1)
        detail = {detail, $sformatf(" %0d records of pixel %0d;", count, expect_pixel_number[record])};
    end
    foreach (pixel_first[index]) begin
      if (pixel_cut[index] != 0)
        continue;
      number = int'(pixel_words[pixel_first[index] + 1]);
      words  = int'(pixel_words[pixel_first[index] + 2][31:16]);
      for (int c = 0; c < 8; c++)
        for (int word = 0; word < words; word++) begin
          received_sum[c][2 * word]     += longint'(pixel_words[pixel_first[index] + 6 + c * words + word][15:0]);
          received_sum[c][2 * word + 1] += longint'(pixel_words[pixel_first[index] + 6 + c * words + word][31:16]);
        end
      foreach (expect_pixel_number[record])
        if (expect_pixel_number[record] == number) begin
          words = int'(expect_pixel_words[expect_pixel_first[record] + 2][31:16]);
          for (int c = 0; c < 8; c++)
            for (int word = 0; word < words; word++) begin
              logic [31:0] value;
              value = expect_pixel_words[expect_pixel_first[record] + 6 + c * words + word];
              model_sum[c][2 * word]     += longint'(value[15:0]);
              model_sum[c][2 * word + 1] += longint'(value[31:16]);
            end
        end
    end
    count = 0;
    foreach (model_sum[c, bin])
      if (model_sum[c][bin] != received_sum[c][bin]) begin
        count++;
        if (count <= 3)
          detail = {detail, $sformatf(" channel %0d bin %0d sums to %0d, model %0d;", c, bin, received_sum[c][bin],
                                      model_sum[c][bin])};
      end
    check(detail == "", what, detail);
  endtask

  // Core PLL loses lock in mid-run, with core reads queued behind the loss
  localparam int CORE_READS = 300;

  task automatic core_lock_loss();
    longint      deadline;
    logic [31:0] phase_a;
    logic [31:0] phase_b;
    logic [31:0] value;
    realtime     lock_lost;
    int          ready_before;
    int          truncated_before;
    int          first_reply;
    int          stage;
    int          stage_next;
    int          first_good;
    int          truncated;
    bit          order_ok;
    string       codes;
    $display("scenario p: core PLL loses lock during a pixel drain");
    scenario_tag = "p core PLL";
    register_read(RX_PHASE_A, phase_a);
    register_read(RX_PHASE_A + 1, phase_b);
    start_case("resets");
    register_write(TS_PRESET_LO, 32'h0000_1234);
    deadline = ref_edges + 40000;
    while (!(packet.size() > 600 && packet[0][31:28] == 4'd2) && ref_edges < deadline)
      @(posedge ref_clk);
    check(packet.size() > 600, "core PLL loss: pixel record in flight before the loss");
    ready_before     = status_count(STATUS_CORE_READY);
    truncated_before = status_count(STATUS_TRUNCATED);
    ports_mark();
    watch_armed = 1'b0;

    // Stop the sample reference, which also stops both ADCs, with reads of
    // TS_PRESET_LO queued behind the loss
    first_reply = reply_echo.size();
    @(negedge ref_clk);
    force ref_clk = 1'b0;
    lock_lost = $realtime;
    while (!dut.core_rst && $realtime < lock_lost + 1000.0)
      #10;
    $display("core PLL loss: core reset %0.0f ns after the clock stopped", $realtime - lock_lost);
    check(dut.core_rst && !dut.ctrl_rst && !dut.usb_rst, "core PLL loss: the loss of lock resets core and not ctrl or usb",
          $sformatf("core %b ctrl %b usb %b", dut.core_rst, dut.ctrl_rst, dut.usb_rst));
    for (int read = 0; read < CORE_READS; read++)
      host_send({4'd1, 8'd0, 4'd0, 16'(TS_PRESET_LO)});
    #(lock_lost + 2000.0 - $realtime);
    release ref_clk;
    deadline = ref_edges + 20000;
    while (status_count(STATUS_CORE_READY) == ready_before && ref_edges < deadline)
      @(posedge ref_clk);
    watch_armed = 1'b1;
    check(status_count(STATUS_CORE_READY) == ready_before + 1, "core PLL loss: one CORE_READY after the clear");
    deadline = ref_edges + 40000;
    while (reply_echo.size() < first_reply + CORE_READS && ref_edges < deadline)
      @(posedge ref_clk);

    // OK before the loss, RESET or CLOCK_LOST in reset, BUSY in the clear,
    // then OK with the reset value of TS_PRESET_LO
    order_ok   = reply_echo.size() == first_reply + CORE_READS;
    stage      = 0;
    first_good = -1;
    codes      = "";
    for (int index = first_reply; index < reply_echo.size(); index++) begin
      int code;
      code = int'(reply_status[index][15:12]);
      case (code)
        ERROR_OK:                      stage_next = stage == 0 ? 0 : 3;
        ERROR_RESET, ERROR_CLOCK_LOST: stage_next = 1;
        ERROR_BUSY:                    stage_next = 2;
        default:                       stage_next = 9;
      endcase
      if (stage_next < stage || stage_next == 9)
        order_ok = 1'b0;
      if (stage_next == 3 && first_good < 0) begin
        first_good = index;
        if (reply_data[reply_first[index]] != 32'h0)
          order_ok = 1'b0;
      end
      if (codes.len() < 300)
        codes = {codes, $sformatf("%0d", code)};
      stage = stage_next;
    end
    $display("core PLL loss: access errors %s", codes);
    check(order_ok && first_good >= 0,
          "core PLL loss: queued reads end OK, then RESET or CLOCK_LOST, then BUSY, then OK with the reset value",
          $sformatf("%0d replies of %0d, first OK after the errors %0d", reply_echo.size() - first_reply, CORE_READS,
                    first_good - first_reply));
    truncated = -1;
    foreach (status_code[index])
      if (status_code[index] == STATUS_TRUNCATED)
        truncated = index;
    check(status_count(STATUS_TRUNCATED) == truncated_before + 1 && truncated >= 0
          && status_arg1[truncated][31:28] == 4'd2 && pixel_cut.size() > 0
          && pixel_cut[pixel_cut.size() - 1] == int'(status_arg2[truncated]),
          "core PLL loss: the cut pixel record is padded with fill words and followed by TRUNCATED",
          truncated < 0 ? "no TRUNCATED status" : $sformatf("TRUNCATED %h %0d", status_arg1[truncated],
                                                             status_arg2[truncated]));
    check_ports("F7 core PLL loss: no port takes a transfer while core is in reset",
                (1 << PORT_UPSTREAM_WRITE) | (1 << PORT_CORE_TARGET));
    register_read(RESET_STATUS, value);
    check(value[6:4] == 3'b111 && !value[0] && !value[3],
          "core PLL loss: RESET_STATUS shows every PLL locked and core and usb out of reset", $sformatf("%h", value));
    check_protocol();

    // Restore the receiver settings of the core and check the latency again
    register_write(RX_PHASE_A, phase_a & 32'h1);
    register_write(RX_PHASE_A + 1, phase_b & 32'h1);
    register_write(RX_DELAY, 32'(rx_delay_a) | (32'(rx_delay_b) << 8));
    register_write(RX_CTRL, 32'h0000_0101);
    wait_aligned("core PLL loss: both receivers realigned");
    clear_lost_flags("core PLL loss");
    register_write(RX_CORE_STATUS, 32'h3C);
    run_case("cal");
  endtask

  // Scenario p: the usb and core PLLs lose lock in mid-traffic
  task automatic scenario_pll_losses();
    $display("scenario p: usb and core PLL losses of lock");
    scenario_tag = "p";
    if (!load_planted("pll_losses_bad.txt"))
      return;
    usb_lock_loss();
    core_lock_loss();
  endtask

  `include "tb_top_bridge.svh"
  `include "tb_top_bridge_stop.svh"
  `include "tb_top_bridge_drain.svh"
