// Register bus smoke test

module smoke_reg_bus;

  // ---------------------------------------------------------------------------
  // Clocks and resets

  logic       ctrl_clk = 1'b0;
  logic [2:0] tgt_clk  = 3'b000;
  logic [2:0] tgt_run  = 3'b111;

  always #10 ctrl_clk = ~ctrl_clk;
  always #8 if (tgt_run[0]) tgt_clk[0] = ~tgt_clk[0];
  initial begin
    #3;
    forever #8 if (tgt_run[1]) tgt_clk[1] = ~tgt_clk[1];
  end
  initial begin
    #5;
    forever #7 if (tgt_run[2]) tgt_clk[2] = ~tgt_clk[2];
  end

  logic       ctrl_request = 1'b1;
  logic [2:0] tgt_request  = 3'b111;
  logic       ctrl_rst;
  logic [2:0] tgt_rst;

  ctrl_reset_sync ctrl_reset (.clk(ctrl_clk), .assert_in(ctrl_request), .rst(ctrl_rst));

  for (genvar i = 0; i < 3; i++) begin : target_reset
    ctrl_reset_sync reset (.clk(tgt_clk[i]), .assert_in(tgt_request[i]), .rst(tgt_rst[i]));
  end

  // ---------------------------------------------------------------------------
  // Command FIFO and reply sink

  logic [31:0] command_word [0:255];
  logic        command_mark [0:255];
  int          command_head = 0;
  int          command_tail = 0;

  logic [31:0] cmd_data;
  logic        cmd_first;
  logic        cmd_valid;
  logic        cmd_ready;

  assign cmd_valid = command_head != command_tail;
  assign cmd_data  = command_word[command_head[7:0]];
  assign cmd_first = command_mark[command_head[7:0]];

  always @(posedge ctrl_clk) begin
    if (cmd_valid && cmd_ready)
      command_head <= command_head + 1;
  end

  logic [31:0] reply_word [0:1023];
  logic        reply_mark [0:1023];
  int          reply_count = 0;
  int          reply_read  = 0;
  logic [31:0] reply_data;
  logic        reply_first;
  logic        reply_valid;
  logic        reply_ready = 1'b1;
  int          stall_seed  = 7;

  // Stall the reply FIFO now and then
  always @(posedge ctrl_clk) begin
    reply_ready <= ($random(stall_seed) & 3) != 0;
    if (reply_valid && reply_ready) begin
      reply_word[reply_count] <= reply_data;
      reply_mark[reply_count] <= reply_first;
      reply_count <= reply_count + 1;
    end
  end

  // ---------------------------------------------------------------------------
  // Design

  logic [2:0]       bus_req;
  logic             bus_write;
  logic [15:0]      bus_addr;
  logic [31:0]      bus_wdata;
  logic [2:0]       bus_done;
  logic [2:0][31:0] bus_rdata;
  logic [2:0][3:0]  bus_error;
  logic [15:0]      bus_timeout;
  logic [1:0]       unit_req;
  logic [1:0]       unit_ack;
  logic [1:0][31:0] unit_rdata;
  logic [1:0][3:0]  unit_error;
  logic [2:0]       clock_lost = 3'b000;

  reg_master master (
    .clk        (ctrl_clk),
    .rst        (ctrl_rst),
    .cmd_data   (cmd_data),
    .cmd_first  (cmd_first),
    .cmd_valid  (cmd_valid),
    .cmd_ready  (cmd_ready),
    .reply_data (reply_data),
    .reply_first(reply_first),
    .reply_valid(reply_valid),
    .reply_ready(reply_ready),
    .bus_req    (bus_req),
    .bus_write  (bus_write),
    .bus_addr   (bus_addr),
    .bus_wdata  (bus_wdata),
    .bus_done   (bus_done),
    .bus_rdata  (bus_rdata),
    .bus_error  (bus_error),
    .bus_timeout(bus_timeout),
    .unit_req   (unit_req),
    .unit_ack   (unit_ack),
    .unit_rdata (unit_rdata),
    .unit_error (unit_error)
  );

  // Answer unit 0 with its offset, and put the SPI unit behind unit 1
  always @(posedge ctrl_clk) begin
    unit_ack[0]   <= unit_req[0];
    unit_rdata[0] <= {24'hA50000, bus_addr[7:0]};
    unit_error[0] <= 4'd0;
  end

  logic [1:0] adc_sclk, adc_csn, adc_sdio_out, adc_sdio_oe, adc_pdwn;

  spi_master spi (
    .clk         (ctrl_clk),
    .rst         (ctrl_rst),
    .reg_req     (unit_req[1]),
    .reg_write   (bus_write),
    .reg_addr    (bus_addr[7:0]),
    .reg_wdata   (bus_wdata),
    .reg_ack     (unit_ack[1]),
    .reg_rdata   (unit_rdata[1]),
    .reg_error   (unit_error[1]),
    .adc_sclk    (adc_sclk),
    .adc_csn     (adc_csn),
    .adc_sdio_out(adc_sdio_out),
    .adc_sdio_oe (adc_sdio_oe),
    .adc_sdio_in (2'b00),
    .adc_pdwn    (adc_pdwn)
  );

  // Three handshakes, each to a register file in its own clock that counts
  // the requests it sees at every address
  logic [2:0]       tgt_req;
  logic [2:0]       tgt_write;
  logic [2:0][15:0] tgt_addr;
  logic [2:0][31:0] tgt_wdata;
  logic [2:0]       tgt_ack;
  logic [2:0][31:0] tgt_rdata;
  int               ack_delay [0:2];
  int               seen      [0:2][0:15];

  for (genvar i = 0; i < 3; i++) begin : target
    logic [31:0] registers [0:15];
    int          wait_count;
    logic        busy;

    initial begin
      for (int j = 0; j < 16; j++)
        registers[j] = '0;
    end

    reg_handshake handshake (
      .ctrl_clk         (ctrl_clk),
      .ctrl_rst         (ctrl_rst),
      .req              (bus_req[i]),
      .write            (bus_write),
      .addr             (bus_addr),
      .wdata            (bus_wdata),
      .done             (bus_done[i]),
      .rdata            (bus_rdata[i]),
      .error            (bus_error[i]),
      .timeout          (bus_timeout),
      .target_clock_lost(clock_lost[i]),
      .tgt_clk          (tgt_clk[i]),
      .tgt_rst          (tgt_rst[i]),
      .tgt_req          (tgt_req[i]),
      .tgt_write        (tgt_write[i]),
      .tgt_addr         (tgt_addr[i]),
      .tgt_wdata        (tgt_wdata[i]),
      .tgt_ack          (tgt_ack[i]),
      .tgt_rdata        (tgt_rdata[i]),
      .tgt_error        (4'd0)
    );

    always @(posedge tgt_clk[i] or posedge tgt_rst[i]) begin
      if (tgt_rst[i]) begin
        busy       <= 1'b0;
        tgt_ack[i] <= 1'b0;
      end else begin
        tgt_ack[i] <= 1'b0;
        if (tgt_req[i]) begin
          seen[i][tgt_addr[i][3:0]] <= seen[i][tgt_addr[i][3:0]] + 1;
          if (tgt_write[i])
            registers[tgt_addr[i][3:0]] <= tgt_wdata[i];
          tgt_rdata[i] <= registers[tgt_addr[i][3:0]];
          wait_count   <= ack_delay[i];
          busy         <= 1'b1;
        end else if (busy) begin
          if (wait_count <= 1) begin
            tgt_ack[i] <= 1'b1;
            busy       <= 1'b0;
          end
          wait_count <= wait_count - 1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Checks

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

  task automatic push(input logic [31:0] word, input logic mark);
    command_word[command_tail[7:0]] = word;
    command_mark[command_tail[7:0]] = mark;
    command_tail++;
  endtask

  function automatic logic [31:0] read_command(input int count, input logic [15:0] addr);
    return {4'd1, 8'(count - 1), 4'd0, addr};
  endfunction

  function automatic logic [31:0] write_command(input int count, input logic [15:0] addr);
    return {4'd2, 8'(count - 1), 4'd0, addr};
  endfunction

  // Take the next reply word, waiting for it
  task automatic next_reply(output logic [31:0] word, output logic mark);
    int guard;
    guard = 0;
    while (reply_read >= reply_count && guard < 20000) begin
      @(posedge ctrl_clk);
      guard++;
    end
    if (reply_read < reply_count) begin
      word = reply_word[reply_read];
      mark = reply_mark[reply_read];
      reply_read++;
    end else begin
      word = 32'hDEAD_DEAD;
      mark = 1'b0;
    end
  endtask

  // Read one reply packet and return its data words and status
  logic [31:0] data [0:255];
  logic [31:0] echo;
  logic [31:0] status;

  task automatic read_reply(input string name, input logic [31:0] command);
    logic [31:0] header;
    logic        header_mark;
    logic        mark;
    logic [31:0] word;
    int          length;
    int          words;
    next_reply(header, header_mark);
    next_reply(echo, mark);
    length = int'(header[23:0]);
    words  = command[31:28] == 4'd1 ? int'(command[27:20]) + 1 : 0;
    check({name, ": reply header"}, header_mark && !mark && header[31:28] == 4'd1 && length % 2 == 0 &&
          length == 3 + words + ((3 + words) % 2));
    check({name, ": echo"}, echo == command);
    for (int i = 0; i < words; i++) begin
      next_reply(word, mark);
      data[i] = word;
    end
    next_reply(status, mark);
    if ((3 + words) % 2 != 0) begin
      next_reply(word, mark);
      check({name, ": pad"}, word == 32'hF000_0000);
    end
  endtask

  function automatic logic [31:0] status_word(input int made, input int code);
    return {16'd0, 4'(code), 3'd0, 9'(made)};
  endfunction

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge ctrl_clk);
  endtask

  // ---------------------------------------------------------------------------
  // Tests

  logic [31:0] word;
  logic        mark;
  int          earlier;

  initial begin
    for (int i = 0; i < 3; i++) begin
      ack_delay[i] = 1;
      for (int j = 0; j < 16; j++)
        seen[i][j] = 0;
    end

    // Leave a cut command ahead of the first marked word
    push(32'h0000_1111, 1'b0);
    push(32'h0000_2222, 1'b0);
    push(32'h0000_3333, 1'b0);
    push(read_command(1, 16'h0000), 1'b1);

    wait_cycles(5);
    tgt_request  = 3'b000;
    ctrl_request = 1'b0;

    $display("discard after reset");
    next_reply(word, mark);
    check("status packet header", mark && word == 32'h5000_0004);
    next_reply(word, mark);
    check("COMMAND_DISCARD code", word == 32'd4);
    next_reply(word, mark);
    check($sformatf("three words discarded (%0d)", word), word == 32'd3);
    next_reply(word, mark);
    read_reply("read ID", read_command(1, 16'h0000));
    check("ID value", data[0] == 32'h0BA1_1A57 && status == status_word(1, 0));

    $display("control registers");
    push(write_command(1, 16'h0002), 1'b1);
    push(32'h1234_5678, 1'b0);
    read_reply("write SCRATCH", write_command(1, 16'h0002));
    check("write status", status == status_word(1, 0));
    push(read_command(2, 16'h0001), 1'b1);
    read_reply("read VERSION, SCRATCH", read_command(2, 16'h0001));
    check("read values", data[0] == 32'h0001_0000 && data[1] == 32'h1234_5678 &&
          status == status_word(2, 0));
    push(read_command(2, 16'h0004), 1'b1);
    read_reply("read through unit 0", read_command(2, 16'h0004));
    check("unit answers", data[0] == 32'hA500_0004 && data[1] == 32'hA500_0005);
    push(write_command(1, 16'h0009), 1'b1);
    push(32'h0000_0ABC, 1'b0);
    read_reply("write SPI_ADDR", write_command(1, 16'h0009));
    push(read_command(1, 16'h0009), 1'b1);
    read_reply("read SPI_ADDR", read_command(1, 16'h0009));
    check("SPI_ADDR holds 13 bits", data[0] == 32'h0000_0ABC && status == status_word(1, 0));

    $display("errors end a command");
    push(write_command(1, 16'h0000), 1'b1);
    push(32'h0, 1'b0);
    read_reply("write ID", write_command(1, 16'h0000));
    check("READ_ONLY", status == status_word(0, 6));
    push(write_command(3, 16'h0002), 1'b1);
    push(32'hAAAA_0001, 1'b0);
    push(32'hAAAA_0002, 1'b0);
    push(32'hAAAA_0003, 1'b0);
    read_reply("write across a hole", write_command(3, 16'h0002));
    check("DECODE after one access", status == status_word(1, 5));
    push(read_command(3, 16'h0002), 1'b1);
    read_reply("read across a hole", read_command(3, 16'h0002));
    check("words after the failure are zero", data[0] == 32'hAAAA_0001 && data[1] == 0 &&
          data[2] == 0 && status == status_word(1, 5));
    push(32'h7000_0000, 1'b1);
    push(32'h0000_0001, 1'b0);
    push(32'hF000_0000, 1'b1);
    push(read_command(1, 16'h0002), 1'b1);
    read_reply("unknown operation", 32'h7000_0000);
    check("unknown operation gives DECODE", status == status_word(0, 5));
    next_reply(word, mark);
    check("discard status follows", mark && word == 32'h5000_0004);
    next_reply(word, mark);
    next_reply(word, mark);
    check("one word discarded", word == 32'd1);
    next_reply(word, mark);
    read_reply("read after a discard", read_command(1, 16'h0002));
    check("fill word skipped", status == status_word(1, 0));
    push(write_command(3, 16'h0002), 1'b1);
    push(32'hBBBB_0001, 1'b0);
    push(read_command(1, 16'h0002), 1'b1);
    read_reply("cut write", write_command(3, 16'h0002));
    check("cut after one access", status == status_word(1, 7));
    read_reply("command after the cut", read_command(1, 16'h0002));
    check("the cut data was written", data[0] == 32'hBBBB_0001);

    $display("accesses through the handshakes");
    push(write_command(4, 16'h1000), 1'b1);
    for (int i = 0; i < 4; i++)
      push(32'hC000_0000 + i, 1'b0);
    read_reply("write core", write_command(4, 16'h1000));
    check("core write status", status == status_word(4, 0));
    push(read_command(4, 16'h1000), 1'b1);
    read_reply("read core", read_command(4, 16'h1000));
    check("core read data", data[0] == 32'hC000_0000 && data[3] == 32'hC000_0003 &&
          status == status_word(4, 0));
    check("each core access made once", seen[0][0] == 2 && seen[0][1] == 2 && seen[0][3] == 2);
    push(write_command(2, 16'h0100), 1'b1);
    push(32'hA0A0_0000, 1'b0);
    push(32'hA0A0_0001, 1'b0);
    read_reply("write rx_a", write_command(2, 16'h0100));
    push(read_command(2, 16'h0200), 1'b1);
    read_reply("read rx_b", read_command(2, 16'h0200));
    check("rx_a and rx_b answer", status == status_word(2, 0) && seen[1][1] == 1 && seen[2][1] == 1);

    $display("access to a target in reset");
    tgt_request[2] = 1'b1;
    wait_cycles(4);
    earlier = seen[2][2];
    push(write_command(1, 16'h0202), 1'b1);
    push(32'h5555_5555, 1'b0);
    read_reply("write rx_b in reset", write_command(1, 16'h0202));
    check("RESET at once", status == status_word(0, 1));
    tgt_request[2] = 1'b0;
    wait_cycles(40);
    check("never made", seen[2][2] == earlier);
    push(read_command(1, 16'h0202), 1'b1);
    read_reply("first access after release", read_command(1, 16'h0202));
    check("handshake reopened", status == status_word(1, 0));

    $display("target reset while an access is pending");
    tgt_run[0] = 1'b0;
    earlier = seen[0][6];
    push(write_command(1, 16'h1006), 1'b1);
    push(32'h6666_6666, 1'b0);
    wait_cycles(30);
    tgt_request[0] = 1'b1;
    read_reply("write core, clock stopped, then reset", write_command(1, 16'h1006));
    check("one RESET reply", status == status_word(0, 1));
    tgt_run[0] = 1'b1;
    wait_cycles(10);
    tgt_request[0] = 1'b0;
    wait_cycles(100);
    check("no replay after release", seen[0][6] == earlier);
    push(read_command(1, 16'h1006), 1'b1);
    read_reply("read core after release", read_command(1, 16'h1006));
    check("write did not take effect", status == status_word(1, 0) && data[0] != 32'h6666_6666);

    $display("timeout with a stopped clock");
    push(write_command(1, 16'h0012), 1'b1);
    push(32'd60, 1'b0);
    read_reply("set BUS_TIMEOUT", write_command(1, 16'h0012));
    tgt_run[1] = 1'b0;
    earlier = seen[1][7];
    push(write_command(1, 16'h0107), 1'b1);
    push(32'h7777_7777, 1'b0);
    read_reply("write rx_a, clock stopped", write_command(1, 16'h0107));
    check("TIMEOUT", status == status_word(0, 3));
    wait_cycles(50);
    tgt_run[1] = 1'b1;
    wait_cycles(100);
    check("no replay when the clock returns", seen[1][7] == earlier);
    push(read_command(1, 16'h0107), 1'b1);
    read_reply("read rx_a after the clock returns", read_command(1, 16'h0107));
    check("write did not take effect", status == status_word(1, 0) && data[0] != 32'h7777_7777);

    $display("slow target");
    push(write_command(1, 16'h0012), 1'b1);
    push(32'd4096, 1'b0);
    read_reply("restore BUS_TIMEOUT", write_command(1, 16'h0012));
    ack_delay[1] = 200;
    push(write_command(1, 16'h0108), 1'b1);
    push(32'h8888_8888, 1'b0);
    read_reply("write rx_a, late acknowledge", write_command(1, 16'h0108));
    check("answer taken", status == status_word(1, 0) && seen[1][8] == 1);
    ack_delay[1] = 1;

    $display("clock declared lost");
    tgt_run[2] = 1'b0;
    earlier = seen[2][9];
    push(write_command(1, 16'h0209), 1'b1);
    push(32'h9999_9999, 1'b0);
    wait_cycles(20);
    clock_lost[2] = 1'b1;
    read_reply("write rx_b, clock lost", write_command(1, 16'h0209));
    check("CLOCK_LOST", status == status_word(0, 2));
    tgt_request[2] = 1'b1;
    wait_cycles(10);
    clock_lost[2] = 1'b0;
    tgt_run[2] = 1'b1;
    wait_cycles(10);
    tgt_request[2] = 1'b0;
    wait_cycles(100);
    check("no replay after realignment", seen[2][9] == earlier);

    $display("control reset");
    push(write_command(2, 16'h0002), 1'b1);
    push(32'hEEEE_0001, 1'b0);
    wait_cycles(20);
    ctrl_request = 1'b1;
    wait_cycles(4);
    ctrl_request = 1'b0;
    push(32'hEEEE_0002, 1'b0);
    push(read_command(1, 16'h1000), 1'b1);
    earlier = reply_read;
    // Skip the reply cut by the reset
    while (1) begin
      next_reply(word, mark);
      if (mark && word == 32'h5000_0004)
        break;
      if (word == 32'hDEAD_DEAD)
        break;
    end
    check("discard status after the control reset", word == 32'h5000_0004);
    next_reply(word, mark);
    next_reply(word, mark);
    check($sformatf("one data word discarded (%0d)", word), word == 32'd1);
    next_reply(word, mark);
    read_reply("first command after the reset", read_command(1, 16'h1000));
    check("core answers", status == status_word(1, 0) && data[0] == 32'hC000_0000);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #3000000;
    $display("time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
