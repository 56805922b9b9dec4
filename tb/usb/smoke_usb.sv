// Bridge and FIFO smoke test
`timescale 1ns/1ps

module smoke_usb;

  localparam logic [31:0] FILL = 32'hF000_0000;

  int passes = 0;
  int fails  = 0;

  task automatic check(input logic ok, input string what);
    if (ok) begin
      passes++;
      $display("  pass: %s", what);
    end else begin
      fails++;
      $display("  FAIL: %s (at %0t)", what, $time);
    end
  endtask

  // Clocks and resets. The bridge can stop its clock (pin_clk), and the usb
  // PLL output (usb_clk) then coasts for a number of cycles before it stops.
  logic clock_phase = 1'b0;
  logic pin_clk = 1'b0;
  logic usb_clk = 1'b0;
  logic core_clk = 1'b0;
  logic ctrl_clk = 1'b0;
  logic pin_running = 1'b1;
  logic pll_running = 1'b1;
  wire  bridge_clk;

  always #5.0 begin
    clock_phase = !clock_phase;
    if (pin_running)
      pin_clk = clock_phase;
    if (pll_running)
      usb_clk = clock_phase;
  end

  // Delay the bridge clock as the primary clock from the pin does
  assign #1 bridge_clk = pin_clk;

  always #7.692 core_clk = ~core_clk;
  always #10.0  ctrl_clk = ~ctrl_clk;

  logic usb_rst = 1'b1;
  logic core_rst = 1'b1;
  logic ctrl_rst = 1'b1;
  logic usb_quiesce = 1'b0;
  logic usb_quiesced;
  logic core_quiesce = 1'b0;
  logic ctrl_quiesce = 1'b0;
  logic both_reset = 1'b1;

  // Bridge pins
  wire  [31:0] usb_data;
  wire  [3:0]  usb_be;
  logic        usb_txe_n = 1'b1;
  logic        usb_rxf_n = 1'b1;
  logic        usb_wr_n;
  logic        usb_rd_n;
  logic        usb_oe_n;
  logic [31:0] data_out;
  logic        drive;
  wire         host_drive;
  logic [31:0] host_word = '0;

  for (genvar i = 0; i < 32; i++) begin : data_pin
    assign usb_data[i] = drive ? data_out[i] : 1'bz;
  end
  for (genvar i = 0; i < 4; i++) begin : be_pin
    assign usb_be[i] = drive ? 1'b1 : 1'bz;
  end
  assign usb_data = host_drive ? host_word : 32'bz;
  assign usb_be   = host_drive ? 4'hF : 4'bz;

  // Unit wiring
  logic [63:0] up_data = '0;
  logic [1:0]  up_first = '0;
  logic        up_valid = 1'b0;
  logic        up_ready;

  logic        data_valid, data_first, data_break, data_ready;
  logic [31:0] data_word;
  logic        data_discard_done;
  logic [15:0] data_discard_count;
  logic        writer_stopped;

  logic        reply_valid, reply_first, reply_ready;
  logic [31:0] reply_word;
  logic        reply_discard_done;
  logic [15:0] reply_discard_count;

  logic        command_valid, command_first, command_last, command_ready;
  logic        command_almost_full;
  logic [31:0] command_word;

  logic        cmd_valid, cmd_first;
  logic        cmd_ready = 1'b0;
  logic [31:0] cmd_word;

  logic        rep_valid = 1'b0;
  logic        rep_first = 1'b0;
  logic [31:0] rep_word = '0;
  logic        rep_ready;

  logic        active;

  upstream_fifo upstream (
    .core_clk          (core_clk),
    .core_rst          (core_rst),
    .core_quiesce      (core_quiesce),
    .up_data           (up_data),
    .up_first          (up_first),
    .up_valid          (up_valid),
    .up_ready          (up_ready),
    .usb_clk           (usb_clk),
    .usb_rst           (usb_rst),
    .usb_quiesce       (usb_quiesce),
    .usb_valid         (data_valid),
    .usb_word          (data_word),
    .usb_first         (data_first),
    .usb_break         (data_break),
    .usb_ready         (data_ready),
    .usb_discard_done  (data_discard_done),
    .usb_discard_count (data_discard_count),
    .writer_stopped    (writer_stopped),
    .both_reset        (both_reset)
  );

  cmd_fifo commands (
    .usb_clk           (usb_clk),
    .usb_rst           (usb_rst),
    .usb_quiesce       (usb_quiesce),
    .usb_valid         (command_valid),
    .usb_word          (command_word),
    .usb_first         (command_first),
    .usb_last          (command_last),
    .usb_ready         (command_ready),
    .usb_almost_full   (command_almost_full),
    .ctrl_clk          (ctrl_clk),
    .ctrl_rst          (ctrl_rst),
    .ctrl_quiesce      (ctrl_quiesce),
    .ctrl_valid        (cmd_valid),
    .ctrl_word         (cmd_word),
    .ctrl_first        (cmd_first),
    .ctrl_ready        (cmd_ready),
    .both_reset        (both_reset)
  );

  reply_fifo replies (
    .ctrl_clk         (ctrl_clk),
    .ctrl_rst         (ctrl_rst),
    .ctrl_quiesce     (ctrl_quiesce),
    .ctrl_valid       (rep_valid),
    .ctrl_word        (rep_word),
    .ctrl_first       (rep_first),
    .ctrl_ready       (rep_ready),
    .ctrl_almost_full (),
    .usb_clk          (usb_clk),
    .usb_rst          (usb_rst),
    .usb_quiesce      (usb_quiesce),
    .usb_valid        (reply_valid),
    .usb_word         (reply_word),
    .usb_first        (reply_first),
    .usb_ready        (reply_ready),
    .usb_discard_done (reply_discard_done),
    .usb_discard_count(reply_discard_count),
    .both_reset       (both_reset)
  );

  usb_bridge bridge (
    .clk                (usb_clk),
    .bridge_clk         (bridge_clk),
    .rst                (usb_rst),
    .quiesce            (usb_quiesce),
    .quiesced           (usb_quiesced),
    .usb_data_in        (usb_data),
    .usb_data_out       (data_out),
    .usb_be_in          (usb_be),
    .usb_drive          (drive),
    .usb_txe_n          (usb_txe_n),
    .usb_rxf_n          (usb_rxf_n),
    .usb_wr_n           (usb_wr_n),
    .usb_rd_n           (usb_rd_n),
    .usb_oe_n           (usb_oe_n),
    .data_valid         (data_valid),
    .data_word          (data_word),
    .data_first         (data_first),
    .data_break         (data_break),
    .data_ready         (data_ready),
    .data_discard_done  (data_discard_done),
    .data_discard_count (data_discard_count),
    .writer_stopped     (writer_stopped),
    .reply_valid        (reply_valid),
    .reply_word         (reply_word),
    .reply_first        (reply_first),
    .reply_ready        (reply_ready),
    .reply_discard_done (reply_discard_done),
    .reply_discard_count(reply_discard_count),
    .command_valid      (command_valid),
    .command_word       (command_word),
    .command_first      (command_first),
    .command_last       (command_last),
    .command_ready      (command_ready),
    .command_almost_full(command_almost_full),
    .active             (active)
  );

  // Packet contents

  function automatic logic [31:0] data_packet_word(input int seq, input int length, input int index);
    if (index == 0)
      return {4'h3, 4'h0, 24'(length)};
    if (index == 1)
      return {16'(seq), 16'((length - 2) / 2)};
    return {1'b0, 11'(seq), 4'h0, 16'(index)};
  endfunction

  function automatic int reply_length(input logic [31:0] command);
    int reads;
    int length;
    reads  = command[31:28] == 4'd1 ? int'(command[27:20]) + 1 : 0;
    length = 3 + reads;
    return length + (length % 2);
  endfunction

  function automatic logic [31:0] reply_packet_word(input logic [31:0] command, input int index);
    int reads;
    reads = command[31:28] == 4'd1 ? int'(command[27:20]) + 1 : 0;
    if (index == 0)
      return {4'h1, 4'h0, 24'(reply_length(command))};
    if (index == 1)
      return command;
    if (index < 2 + reads)
      return 32'hA500_0000 | 32'(command[15:0] + index - 2);
    if (index == 2 + reads)
      return 32'(command[27:20]) + 1;
    return FILL;
  endfunction

  // Bridge model: accepts words while TXE_N is low, offers host words on
  // RXF_N, drives the bus one cycle after OE_N falls. It acts only at the
  // edges of its own clock, so TXE_N, RXF_N and the bus hold their levels
  // while that clock is stopped.
  logic [31:0] host_out [0:8191];
  int          host_head = 0;
  int          host_tail = 0;
  int          words_in = 0;
  logic        host_took = 1'b0;
  logic        stall_enable = 1'b0;
  int          stall_left = 0;
  int          contention = 0;

  always @(posedge pin_clk) begin
    host_took = !usb_wr_n && !usb_txe_n;
    if (host_took) begin
      words_in++;
      host_take(usb_data);
    end
    if (!usb_rd_n && !usb_rxf_n && !usb_oe_n)
      host_head++;

    // Keep TXE_N high for at least two edges once it rises
    if (stall_left > 0) begin
      stall_left--;
      usb_txe_n <= #1 1'b1;
    end else if (stall_enable && ($urandom % 37) == 0) begin
      stall_left = 1 + ($urandom % 12);
      usb_txe_n <= #1 1'b1;
    end else begin
      usb_txe_n <= #1 1'b0;
    end

    usb_rxf_n <= #1 host_head == host_tail;
    host_word <= #1 host_out[host_head % 8192];
  end

  // Take and release the bus 2 ns after OE_N changes
  assign #2 host_drive = !usb_oe_n;

  always @(negedge usb_clk) begin
    if (host_drive && drive)
      contention++;
  end

  task automatic host_send(input logic [31:0] word);
    host_out[host_tail % 8192] = word;
    host_tail++;
  endtask

  // Count the PLL edges since the last edge of the bridge clock, and the
  // strobes still driven from the third of them on
  realtime pin_rise = 0.0;
  realtime usb_rise = 0.0;
  int      coasting = 0;
  int      late_strobes = 0;

  always @(posedge pin_clk)
    pin_rise = $realtime;

  always @(posedge usb_clk)
    usb_rise = $realtime;

  always @(negedge usb_clk) begin
    coasting = $rtoi((usb_rise - pin_rise) / 10.0 + 0.5);
    if (coasting >= 3 && !usb_rst && (!usb_wr_n || !usb_rd_n))
      late_strobes++;
  end

  // Host packet parser
  logic [31:0] packet [0:16383];
  int          packet_pos = 0;
  int          packet_length = 0;
  int          header_fills = 0;
  int          resyncs = 0;
  int          data_packets = 0;
  int          next_seq = 0;
  logic        seq_unknown = 1'b0;
  logic        cut_pending = 1'b0;
  logic [31:0] cut_header = '0;
  int          cut_fills = 0;
  int          cut_seq = -1;
  int          cut_expected = -1;
  int          truncations = 0;
  int          upstream_discards = 0;
  int          command_discards = 0;
  int          command_discard_value = 0;
  logic [31:0] expected_command [0:63];
  int          expected_head = 0;
  int          expected_tail = 0;
  int          replies_ok = 0;

  // Words written into each FIFO against words the host received or was
  // told were discarded, upstream FIFO (0) and reply FIFO (1)
  int          written [2] = '{0, 0};
  int          received [2] = '{0, 0};
  int          discarded [2] = '{0, 0};
  int          last_discard [2] = '{-1, -1};
  int          replies_at_discard = -1;
  int          packets_at_discard = -1;
  logic        stall_at_resync = 1'b0;

  task automatic host_take(input logic [31:0] word);
    if (packet_pos == 0) begin
      if (word == FILL) begin
        header_fills++;
        return;
      end
      packet_length = int'(word[23:0]);
    end
    packet[packet_pos] = word;
    packet_pos++;
    if (packet_pos >= packet_length) begin
      host_packet();
      packet_pos = 0;
    end
  endtask

  task automatic host_packet();
    case (packet[0][31:28])
      4'd1: host_reply();
      4'd3: host_data();
      4'd5: host_status();
      default: check(1'b0, $sformatf("known packet type, header %h", packet[0]));
    endcase
    header_fills = 0;
  endtask

  task automatic host_data();
    int seq;
    int good;
    int index;
    logic tail_fill;
    seq  = int'(packet[1][31:16]);
    good = 1;
    while (good < packet_length && packet[good] == data_packet_word(seq, packet_length, good))
      good++;
    tail_fill = 1'b1;
    for (index = good; index < packet_length; index++)
      if (packet[index] != FILL)
        tail_fill = 1'b0;
    data_packets++;
    received[0] += tail_fill ? good : packet_length;

    if (good == packet_length) begin
      if (seq != next_seq && !seq_unknown)
        check(1'b0, $sformatf("data packet %0d in order (expected %0d)", seq, next_seq));
      next_seq    = seq + 1;
      seq_unknown = 1'b0;
    end else if (tail_fill && !cut_pending) begin
      cut_pending = 1'b1;
      cut_header  = packet[0];
      cut_fills   = packet_length - good;
      cut_seq     = good > 1 ? seq : -1;
      if (good > 1)
        next_seq = seq + 1;
      else
        seq_unknown = 1'b1;
      $display("  host: packet %0d cut after %0d of %0d words", cut_seq, good, packet_length);
      if (cut_expected >= 0)
        check(good == cut_expected,
              $sformatf("cut packet keeps the %0d words written before the core reset (%0d)",
                        cut_expected, good));
    end else begin
      check(1'b0, $sformatf("data packet %0d intact or cut", seq));
    end
  endtask

  // Replies to the write commands of the stop cases (address 6xxx) may be
  // missing, since a usb reset can cut their commands
  int          stream_replies [0:255];
  int          stream_executed [0:255];
  int          stream_bad = 0;

  task automatic stream_reply();
    logic ok;
    ok = packet_length == reply_length(packet[1]);
    for (int index = 0; index < packet_length && ok; index++)
      ok = packet[index] == reply_packet_word(packet[1], index);
    if (!ok)
      stream_bad++;
    stream_replies[packet[1][7:0]]++;
    received[1] += packet_length;
  endtask

  task automatic host_reply();
    logic ok;
    logic [31:0] command;
    if (packet[1][31:28] == 4'd2 && packet[1][15:12] == 4'h6) begin
      stream_reply();
      return;
    end
    ok = expected_head != expected_tail;
    command = expected_command[expected_head % 64];
    if (ok) begin
      ok = packet_length == reply_length(command);
      for (int index = 0; index < packet_length && ok; index++)
        ok = packet[index] == reply_packet_word(command, index);
      expected_head++;
    end
    check(ok, $sformatf("register reply to %h", command));
    received[1] += packet_length;
    if (ok)
      replies_ok++;
  endtask

  task automatic host_status();
    case (packet[1][15:0])
      16'd1: begin
        resyncs++;
        if (cut_pending) begin
          check(cut_fills + header_fills == 16384,
                $sformatf("fill run completes the cut packet (%0d + %0d)", cut_fills, header_fills));
          cut_pending = 1'b0;
        end else begin
          check(header_fills == 16384, $sformatf("fill run of 16384 before USB_RESYNC (%0d)", header_fills));
        end
        $display("  host: USB_RESYNC, sending 512 fill words");
        if (stall_at_resync) begin
          $display("  host: holding TXE_N high from USB_RESYNC on");
          stall_left = 1 << 30;
        end
        repeat (512)
          host_send(FILL);
      end
      16'd2: begin
        upstream_discards++;
        $display("  host: UPSTREAM_DISCARD %0d words, source %0d", packet[2], packet[3]);
        if (packet[3] <= 1) begin
          discarded[packet[3]] += int'(packet[2]);
          last_discard[packet[3]] = int'(packet[2]);
          if (packet[3] == 1)
            replies_at_discard = replies_ok;
          else
            packets_at_discard = data_packets;
        end else begin
          check(1'b0, $sformatf("UPSTREAM_DISCARD names a FIFO (%0d)", packet[3]));
        end
      end
      16'd3: begin
        truncations++;
        check(cut_pending && packet[2] == cut_header && packet[3] == 32'(cut_fills),
              $sformatf("TRUNCATED matches the cut packet (%h, %0d fills)", packet[2], packet[3]));
        cut_pending = 1'b0;
      end
      16'd4: begin
        command_discards++;
        command_discard_value = int'(packet[2]);
        received[1] += 4;
      end
      default: check(1'b0, $sformatf("known status code %0d", packet[1][15:0]));
    endcase
  endtask

  task automatic host_command(input int op, input int count, input int address, input logic expect_reply);
    logic [31:0] command;
    command = {4'(op), 8'(count), 4'h0, 16'(address)};
    host_send(command);
    if (op == 2)
      for (int index = 0; index <= count; index++)
        host_send(32'hD000_0000 | 32'(index));
    if (expect_reply) begin
      expected_command[expected_tail % 64] = command;
      expected_tail++;
    end
  endtask

  // Control side stand-in: executes commands and writes replies. Like
  // reg_master, it drops the rest of a command cut by its own reset.
  logic [31:0] command_buffer [0:299];
  int          command_words = 0;
  int          command_needed = 0;
  logic [31:0] reply_buffer [0:299];
  int          reply_words = 0;
  int          reply_sent = 0;
  int          ctrl_taken = 0;
  int          ctrl_limit = 1 << 30;
  int          ctrl_data_errors = 0;
  logic        ctrl_discarding = 1'b0;
  logic        command_ready_to_run = 1'b0;
  logic [31:0] pending_command = '0;
  int          ctrl_discards = 0;

  always @(posedge ctrl_clk or posedge ctrl_rst) begin
    if (ctrl_rst) begin
      cmd_ready     <= 1'b0;
      rep_valid     <= 1'b0;
      command_words  = 0;
      reply_words    = 0;
      reply_sent     = 0;
      ctrl_discarding = 1'b1;
      ctrl_discards   = 0;
      command_ready_to_run = 1'b0;
    end else begin
      if (rep_valid && rep_ready) begin
        reply_sent++;
        written[1]++;
      end

      if (cmd_valid && cmd_ready && ctrl_discarding && !cmd_first) begin
        ctrl_discards++;
      end else if (cmd_valid && cmd_ready) begin
        ctrl_taken++;
        if (ctrl_discarding && ctrl_discards != 0) begin
          reply_buffer[0] = 32'h5000_0004;
          reply_buffer[1] = 32'd4;
          reply_buffer[2] = 32'(ctrl_discards);
          reply_buffer[3] = 32'd0;
          reply_words     = 4;
          reply_sent      = 0;
        end
        ctrl_discarding = 1'b0;
        if (cmd_first) begin
          command_words  = 0;
          command_needed = cmd_word[31:28] == 4'd2 ? int'(cmd_word[27:20]) + 2 : 1;
        end
        command_buffer[command_words] = cmd_word;
        if (command_words > 0 && cmd_word != (32'hD000_0000 | 32'(command_words - 1)))
          ctrl_data_errors++;
        command_words++;
        if (command_words == command_needed) begin
          pending_command = command_buffer[0];
          command_ready_to_run = 1'b1;
          if (pending_command[31:28] == 4'd2 && pending_command[15:12] == 4'h6)
            stream_executed[pending_command[7:0]]++;
        end
      end

      // Reply to a complete command once any earlier packet has gone
      if (command_ready_to_run && reply_sent >= reply_words) begin
        reply_words = reply_length(pending_command);
        reply_sent  = 0;
        for (int index = 0; index < reply_words; index++)
          reply_buffer[index] = reply_packet_word(pending_command, index);
        command_ready_to_run = 1'b0;
      end

      rep_valid <= reply_sent < reply_words;
      rep_word  <= reply_buffer[reply_sent];
      rep_first <= reply_sent == 0;
      cmd_ready <= reply_sent >= reply_words && !command_ready_to_run && ctrl_taken < ctrl_limit;
    end
  end

  // Core side stand-in: writes packets into the upstream FIFO
  int core_seq = 0;

  task automatic core_packet(input int records, input int cut_entries);
    int length;
    length = 2 + 2 * records;
    for (int entry = 0; entry < length / 2; entry++) begin
      if (entry == cut_entries) begin
        core_seq++;
        return;
      end
      up_data  <= {data_packet_word(core_seq, length, 2 * entry + 1),
                   data_packet_word(core_seq, length, 2 * entry)};
      up_first <= {1'b0, entry == 0};
      up_valid <= 1'b1;
      do @(posedge core_clk); while (!up_ready);
      up_valid <= 1'b0;
      written[0] += 2;
    end
    core_seq++;
  endtask

  task automatic core_reset(input int cycles);
    @(posedge core_clk);
    core_quiesce <= 1'b1;
    repeat (2) @(posedge core_clk);
    core_rst <= 1'b1;
    repeat (cycles) @(posedge core_clk);
    core_rst <= 1'b0;
    core_quiesce <= 1'b0;
  endtask

  // Quiesce four cycles ahead of the reset. The reset sequencer gives at
  // least two control cycles (40 ns), the time its synchronizer takes to
  // see the quiesce.
  task automatic usb_reset(input int cycles);
    @(posedge usb_clk);
    usb_quiesce <= 1'b1;
    repeat (4) @(posedge usb_clk);
    usb_rst <= 1'b1;
    repeat (cycles) @(posedge usb_clk);
    usb_rst <= 1'b0;
    usb_quiesce <= 1'b0;
  endtask

  // Stop the bridge clock at its next rising (high) or falling (low) edge
  task automatic stop_bridge_clock(input logic high);
    if (high)
      @(posedge pin_clk);
    else
      @(negedge pin_clk);
    pin_running = 1'b0;
  endtask

  // Let the PLL give a number of rising edges after the bridge clock stops
  task automatic pll_coast(input int edges);
    repeat (edges) @(posedge usb_clk);
    @(negedge usb_clk);
    pll_running = 1'b0;
  endtask

  // Coast, and reset as reset control does at a loss of usb lock: quiesce
  // when the control clock sees the loss, and the reset 8 control cycles
  // later. A quiesce edge past the coast stands for a loss seen only after
  // the PLL output stopped, when the quiesce cannot reach the usb side.
  task automatic lock_loss_reset(input int edges, input int quiesce_edge);
    fork
      pll_coast(edges);
      begin
        if (quiesce_edge < edges) begin
          repeat (quiesce_edge) @(posedge usb_clk);
          usb_quiesce <= 1'b1;
          #160;
        end else begin
          wait (!pll_running);
          #50;
        end
        usb_rst = 1'b1;
      end
    join
  endtask

  // Start both clocks after 4 us, and release the reset 20 cycles later
  task automatic restart_bridge_clock();
    #4000;
    @(negedge clock_phase);
    pin_clk     = 1'b0;
    usb_clk     = 1'b0;
    pin_running = 1'b1;
    pll_running = 1'b1;
    repeat (20) @(posedge usb_clk);
    usb_rst <= 1'b0;
    usb_quiesce <= 1'b0;
  endtask

  task automatic ctrl_reset(input int cycles);
    @(posedge ctrl_clk);
    ctrl_quiesce <= 1'b1;
    repeat (2) @(posedge ctrl_clk);
    ctrl_rst <= 1'b1;
    repeat (cycles) @(posedge ctrl_clk);
    ctrl_rst <= 1'b0;
    ctrl_quiesce <= 1'b0;
  endtask

  // Every word written is received by the host or counted as discarded,
  // once the bridge and the FIFOs are empty
  task automatic check_accounts(input string step);
    check(written[0] == received[0] + discarded[0],
          $sformatf("%s: upstream words written %0d = received %0d + discarded %0d",
                    step, written[0], received[0], discarded[0]));
    check(written[1] == received[1] + discarded[1],
          $sformatf("%s: reply words written %0d = received %0d + discarded %0d",
                    step, written[1], received[1], discarded[1]));
  endtask

  int waited;

  `define WAIT_FOR(what, cycles, condition) \
    waited = 0; \
    while (!(condition) && waited < (cycles)) begin \
      @(posedge usb_clk); \
      waited++; \
    end \
    check(condition, what);

  // Reset both sides of the FIFOs with the usb reset at a loss of usb_clk,
  // which must fail the word accounts
  bit both_reset_at_loss;

  int step_truncations;
  int step_seq;
  int step_discards;
  int step_packets;
  int step_resyncs;
  int step_replies;
  int step_reply_discards;
  int step_words;
  logic [12:0] control_outputs;
  bit          stop_only;

  task automatic traffic_cases();
    $display("smoke_usb: commands and data with host stalls");
    stall_enable = 1'b1;
    host_command(1, 3, 16'h0010, 1'b1);
    host_command(2, 1, 16'h0002, 1'b1);
    fork
      for (int index = 0; index < 6; index++)
        core_packet(1 + 50 * index, -1);
      begin
        repeat (300) @(posedge usb_clk);
        host_command(1, 0, 16'h0000, 1'b1);
      end
    join
    `WAIT_FOR("three replies", 20000, replies_ok >= 3)
    `WAIT_FOR("six data packets", 20000, next_seq >= 6)

    $display("smoke_usb: throughput without stalls");
    stall_enable = 1'b0;
    fork
      core_packet(256, -1);
      begin
        while (!(packet_pos > 50 && packet[1][31:16] == 16'd6))
          @(posedge usb_clk);
        step_words = words_in;
        repeat (300) @(posedge usb_clk);
        check(words_in - step_words >= 295,
              $sformatf("bridge takes a word per cycle (%0d in 300 cycles)", words_in - step_words));
      end
    join
    `WAIT_FOR("long packet", 20000, next_seq >= 7)
    stall_enable = 1'b1;

    $display("smoke_usb: short core reset in a packet");
    step_truncations = truncations;
    cut_expected = 200;
    core_packet(256, 100);
    core_reset(3);
    core_packet(20, -1);
    core_packet(30, -1);
    `WAIT_FOR("truncation after a short core reset", 20000, truncations >= step_truncations + 1)
    `WAIT_FOR("packets after the short core reset", 20000, next_seq >= 10)

    $display("smoke_usb: long core reset in a packet");
    step_truncations = truncations;
    cut_expected = 120;
    core_packet(256, 60);
    @(posedge core_clk);
    core_quiesce <= 1'b1;
    repeat (2) @(posedge core_clk);
    core_rst <= 1'b1;
    `WAIT_FOR("truncation while the core is still in reset", 20000, truncations >= step_truncations + 1)
    @(posedge core_clk);
    core_rst <= 1'b0;
    core_quiesce <= 1'b0;
    core_packet(10, -1);
    core_packet(11, -1);
    `WAIT_FOR("packets after the long core reset", 20000, next_seq >= 13)

    $display("smoke_usb: usb reset in a packet");
    cut_expected = -1;
    fork
      begin
        core_packet(256, -1);
        core_packet(40, -1);
      end
      begin
        while (!(packet_pos > 100 && packet[1][31:16] == 16'd13))
          @(posedge usb_clk);
        usb_reset(10);
      end
    join
    `WAIT_FOR("USB_RESYNC after the usb reset", 40000, resyncs >= 2)
    `WAIT_FOR("packet after the usb reset", 20000, next_seq >= 15)
    check(upstream_discards == 1, "one UPSTREAM_DISCARD after the usb reset");
    step_replies = replies_ok;
    repeat (600) @(posedge usb_clk);
    host_command(1, 2, 16'h0100, 1'b1);
    `WAIT_FOR("reply after the usb reset", 20000, replies_ok >= step_replies + 1)
    check_accounts("usb reset in a packet");

    // Hold TXE_N high so that a data packet fills the transmit queue and the
    // data input queue, and a reply waits in the reply input queue, then
    // reset. The packet and the reply are lost whole, 18 and 2 of their
    // words inside the bridge.
    $display("smoke_usb: usb reset with the transmit queue and the input queues full");
    stall_enable = 1'b0;
    @(posedge usb_clk);
    stall_left = 1 << 30;
    step_seq = core_seq;
    core_packet(256, -1);
    host_command(1, 3, 16'h0300, 1'b0);
    `WAIT_FOR("transmit queue and both input queues full", 20000,
              bridge.queue_full && bridge.framer.intake[0].stored == 2
              && bridge.framer.intake[1].stored == 2)
    $display("  bridge: %0d data and %0d reply words inside",
             bridge.framer.in_bridge[1], bridge.framer.in_bridge[0]);
    step_discards = upstream_discards;
    step_replies = replies_ok;
    usb_reset(10);
    stall_left = 0;
    seq_unknown = 1'b1;
    `WAIT_FOR("USB_RESYNC after the reset with full queues", 40000, resyncs >= 3)

    // The reader drops the rest of the lost packet and reports when the next
    // packet begins, so the count goes up ahead of that packet
    step_packets = data_packets;
    core_packet(10, -1);
    `WAIT_FOR("packet after the reset with full queues", 20000, next_seq >= step_seq + 2)
    check(upstream_discards == step_discards + 1 && last_discard[0] == 514 && packets_at_discard == step_packets,
          $sformatf("the lost packet is counted whole, 514 words, ahead of the next packet (%0d, %0d packets before)",
                    last_discard[0], packets_at_discard - step_packets));
    repeat (600) @(posedge usb_clk);
    host_command(1, 0, 16'h0301, 1'b1);
    `WAIT_FOR("reply after the reset with full queues", 20000, replies_ok >= step_replies + 1)
    check(last_discard[1] == 8 && replies_at_discard == step_replies,
          $sformatf("the lost reply is counted whole, 8 words, ahead of the next reply (%0d, %0d replies before)",
                    last_discard[1], replies_at_discard - step_replies));
    check(upstream_discards == step_discards + 2, "one UPSTREAM_DISCARD for each FIFO");
    check_accounts("usb reset with full queues");

    // Reset at a different point of a packet each time, with host stalls
    $display("smoke_usb: usb resets at three points of a packet");
    stall_enable = 1'b1;
    for (int trial = 0; trial < 3; trial++) begin
      while (host_head != host_tail)
        @(posedge usb_clk);
      step_resyncs = resyncs;
      fork
        core_packet(200, -1);
        begin
          repeat (30 + 120 * trial) @(posedge usb_clk);
          usb_reset(5);
          seq_unknown = 1'b1;
        end
      join
      `WAIT_FOR($sformatf("USB_RESYNC after reset %0d", trial + 1), 40000, resyncs >= step_resyncs + 1)
      core_packet(2, -1);
      `WAIT_FOR($sformatf("packet after reset %0d", trial + 1), 20000, next_seq >= core_seq)
      $display("  host: %0d upstream words discarded so far", discarded[0]);
      check_accounts($sformatf("usb reset %0d of three", trial + 1));
    end

    // Reset twice with TXE_N held high. The first reset takes a packet and a
    // reply with it, and the second the next packet, before any report has
    // left. The data reader has its count ready at the second reset and the
    // reply reader is still discarding.
    $display("smoke_usb: second usb reset before the first is reported");
    stall_enable = 1'b0;
    while (host_head != host_tail)
      @(posedge usb_clk);
    @(posedge usb_clk);
    stall_left = 1 << 30;
    step_seq = core_seq;
    step_resyncs = resyncs;
    core_packet(256, -1);
    host_command(1, 3, 16'h0400, 1'b0);
    `WAIT_FOR("queues full before the first of two resets", 20000,
              bridge.queue_full && bridge.framer.intake[0].stored == 2
              && bridge.framer.intake[1].stored == 2)
    step_discards = upstream_discards;
    step_replies = replies_ok;
    step_reply_discards = discarded[1];
    usb_reset(10);
    core_packet(49, -1);
    `WAIT_FOR("data reader done before the second reset", 20000,
              bridge.framer.data_discard_pending && bridge.framer.intake[1].stored == 2)
    usb_reset(10);
    check(upstream_discards == step_discards, "no UPSTREAM_DISCARD left between the two resets");
    stall_left = 0;
    seq_unknown = 1'b1;
    `WAIT_FOR("USB_RESYNC after the second reset", 40000, resyncs >= step_resyncs + 1)
    step_packets = data_packets;
    core_packet(10, -1);
    `WAIT_FOR("packet after the second reset", 20000, next_seq >= step_seq + 3)
    check(upstream_discards == step_discards + 1 && last_discard[0] == 514 + 100
          && packets_at_discard == step_packets,
          $sformatf("two resets: both lost packets counted in one report, 614 words (%0d)", last_discard[0]));
    repeat (600) @(posedge usb_clk);
    host_command(1, 0, 16'h0401, 1'b1);
    `WAIT_FOR("reply after the second reset", 20000, replies_ok >= step_replies + 1)
    check(discarded[1] == step_reply_discards + 8 && replies_at_discard == step_replies,
          $sformatf("two resets: the lost reply counted whole, 8 words (%0d)", discarded[1] - step_reply_discards));
    check_accounts("two resets before a report");

    // Reset inside a packet, hold TXE_N high from USB_RESYNC on so that the
    // report waits in the transmit queue, then reset again
    $display("smoke_usb: second usb reset with the report in the transmit queue");
    stall_enable = 1'b1;
    while (host_head != host_tail)
      @(posedge usb_clk);
    step_resyncs = resyncs;
    step_discards = upstream_discards;
    fork
      core_packet(200, -1);
      begin
        repeat (150) @(posedge usb_clk);
        stall_at_resync = 1'b1;
        usb_reset(5);
        seq_unknown = 1'b1;
      end
    join
    `WAIT_FOR("USB_RESYNC, then TXE_N held high", 40000, resyncs >= step_resyncs + 1)
    stall_enable = 1'b0;
    core_packet(100, -1);
    `WAIT_FOR("report in the transmit queue before the second reset", 20000,
              bridge.queue_full && !bridge.framer.data_discard_pending)
    usb_reset(5);
    stall_at_resync = 1'b0;
    stall_left = 0;
    check(upstream_discards == step_discards, "the first report did not reach the host");
    `WAIT_FOR("USB_RESYNC after the reset with the report queued", 40000, resyncs >= step_resyncs + 2)
    core_packet(2, -1);
    `WAIT_FOR("packet after the reset with the report queued", 20000, next_seq >= core_seq)
    check(upstream_discards == step_discards + 1, "one report for both resets");
    check_accounts("reset with the report in the transmit queue");

    // Stop the bridge clock, let the PLL give two more edges and reset the
    // usb side without a quiesce, as the reset controller does when the usb
    // PLL loses lock in a bridge reset. A packet
    // and a reply wait in the FIFOs and the bridge, and a whole command waits
    // in the command FIFO.
    $display("smoke_usb: usb reset with usb_clk stopped and words in every FIFO");
    while (host_head != host_tail)
      @(posedge usb_clk);
    @(posedge usb_clk);
    stall_left = 1 << 30;
    step_seq = core_seq;
    step_resyncs = resyncs;
    core_packet(256, -1);
    host_command(1, 3, 16'h0500, 1'b0);
    `WAIT_FOR("queues full before usb_clk stops", 20000,
              bridge.queue_full && bridge.framer.intake[0].stored == 2
              && bridge.framer.intake[1].stored == 2)
    ctrl_limit = ctrl_taken;
    step_replies = replies_ok;
    host_command(1, 0, 16'h0501, 1'b1);
    `WAIT_FOR("a whole command waits in the command FIFO", 20000, cmd_valid)
    step_discards = upstream_discards;
    step_reply_discards = discarded[1];

    stop_bridge_clock(1'b0);
    pll_coast(2);
    #50;
    usb_rst = 1'b1;
    if (both_reset_at_loss)
      both_reset = 1'b1;
    #100;
    check(usb_wr_n && usb_rd_n && usb_oe_n && !drive, "bridge drives nothing in reset with usb_clk stopped");
    restart_bridge_clock();
    both_reset <= 1'b0;
    stall_left = 0;
    seq_unknown = 1'b1;
    ctrl_limit = 1 << 30;

    `WAIT_FOR("USB_RESYNC after usb_clk returns", 40000, resyncs >= step_resyncs + 1)
    check(replies_ok == step_replies, "no reply ahead of USB_RESYNC");
    `WAIT_FOR("reply to the command held across the reset", 20000, replies_ok >= step_replies + 1)
    check(discarded[1] == step_reply_discards + 8 && replies_at_discard == step_replies,
          $sformatf("stopped clock: the lost reply counted whole, 8 words, ahead of the next reply (%0d)",
                    discarded[1] - step_reply_discards));
    step_packets = data_packets;
    core_packet(10, -1);
    `WAIT_FOR("packet after usb_clk returns", 20000, next_seq >= step_seq + 2)
    check(upstream_discards == step_discards + 2 && last_discard[0] == 514 && packets_at_discard == step_packets,
          $sformatf("stopped clock: the lost packet counted whole, 514 words, ahead of the next packet (%0d)",
                    last_discard[0]));
    repeat (600) @(posedge usb_clk);
    step_replies = replies_ok;
    host_command(1, 0, 16'h0502, 1'b1);
    `WAIT_FOR("reply to a command after usb_clk returns", 20000, replies_ok >= step_replies + 1)
    check_accounts("usb reset with usb_clk stopped");

    // Stop the bridge clock right after an edge at which the host took a
    // word of a packet. The PLL gives only the two edges in which the bridge
    // decides the take before the reset asserts. Bit 1 of the word tag marks
    // a word of the upstream FIFO.
    begin
      int   words_before;
      logic taken_seen;
      $display("smoke_usb: usb_clk stopped right after the host takes a packet word");
      while (host_head != host_tail)
        @(posedge usb_clk);
      @(posedge usb_clk);
      step_seq = core_seq;
      step_resyncs = resyncs;
      step_discards = upstream_discards;
      words_before = words_in;
      core_packet(300, -1);
      waited = 0;
      do begin
        @(negedge usb_clk);
        waited++;
        taken_seen = bridge.wrote && !bridge.txe_n_q && bridge.wrote_source[1] && words_in >= words_before + 100;
      end while (!taken_seen && waited < 40000);
      check(taken_seen, "stop after a take: the host took a packet word at the last edge");
      pin_running = 1'b0;
      pll_coast(2);
      #50;
      usb_rst = 1'b1;
      restart_bridge_clock();
      seq_unknown = 1'b1;
      `WAIT_FOR("USB_RESYNC after the stop that follows a take", 40000, resyncs >= step_resyncs + 1)
      step_seq = core_seq;
      core_packet(10, -1);
      `WAIT_FOR("packet after the stop that follows a take", 20000, next_seq >= step_seq + 1)
      check(upstream_discards == step_discards + 1,
            $sformatf("stop after a take: one UPSTREAM_DISCARD for the cut packet (%0d)",
                      upstream_discards - step_discards));
      check_accounts("usb_clk stopped right after a packet word was taken");
    end

    $display("smoke_usb: ctrl reset in a command");
    ctrl_taken = 0;
    ctrl_limit = 21;
    host_command(2, 99, 16'h0200, 1'b0);
    `WAIT_FOR("ctrl side holds 21 words", 20000, ctrl_taken >= 21)
    ctrl_reset(3);
    ctrl_limit = 1 << 30;
    step_replies = replies_ok;
    host_command(1, 0, 16'h0004, 1'b1);
    `WAIT_FOR("COMMAND_DISCARD at the next command", 20000, command_discards >= 1)
    check(command_discard_value == 80,
          $sformatf("80 command words discarded (%0d)", command_discard_value));
    `WAIT_FOR("reply after the ctrl reset", 20000, replies_ok >= step_replies + 1)

    // Hold TXE_N high while the core writes 18 words and enters a long reset,
    // so that the bridge still holds words when writer_stopped rises
    $display("smoke_usb: long core reset with the host stalled");
    step_truncations = truncations;
    cut_expected = 18;
    stall_enable = 1'b0;
    @(posedge usb_clk);
    stall_left = 600;
    core_packet(256, 9);
    @(posedge core_clk);
    core_quiesce <= 1'b1;
    repeat (2) @(posedge core_clk);
    core_rst <= 1'b1;
    `WAIT_FOR("truncation after the stall", 20000, truncations >= step_truncations + 1)
    @(posedge core_clk);
    core_rst <= 1'b0;
    core_quiesce <= 1'b0;
    core_packet(10, -1);
    `WAIT_FOR("packet after the stalled core reset", 20000, next_seq >= core_seq)
  endtask

  // Stop cases. Each stop is followed by a lock loss reset, the clocks
  // return, and every word written must then be received or counted.
  int stop_coast [7]   = '{2, 3, 5, 8, 40, 40, 2};
  int stop_quiesce [7] = '{99, 1, 2, 99, 10, 30, 1};

  // Keep the account of each stop case apart, so that a miss in one case
  // does not show again in the next
  int step_base [2][3];

  task automatic open_account();
    for (int fifo = 0; fifo < 2; fifo++) begin
      step_base[fifo][0] = written[fifo];
      step_base[fifo][1] = received[fifo];
      step_base[fifo][2] = discarded[fifo];
    end
  endtask

  task automatic check_step_accounts(input string step);
    int    delta [3];
    string names [2] = '{"upstream", "reply"};
    for (int fifo = 0; fifo < 2; fifo++) begin
      delta[0] = written[fifo] - step_base[fifo][0];
      delta[1] = received[fifo] - step_base[fifo][1];
      delta[2] = discarded[fifo] - step_base[fifo][2];
      check(delta[0] == delta[1] + delta[2],
            $sformatf("%s: %s words written %0d = received %0d + discarded %0d",
                      step, names[fifo], delta[0], delta[1], delta[2]));
    end
  endtask

  task automatic check_stop(input string step);
    check(late_strobes == 0,
          $sformatf("%s: no WR_N or RD_N strobe from the third coasting edge on (%0d)", step, late_strobes));
    check_step_accounts(step);
  endtask

  task automatic upstream_stop_cases();
    string step;
    string level;
    logic  took_last;

    $display("smoke_usb: bridge clock stops in a steady upstream stream");
    stall_enable = 1'b0;
    cut_expected = -1;
    for (int trial = 0; trial < 7; trial++) begin
      level = "low";
      if (trial % 2)
        level = "high";
      step = $sformatf("upstream stop %0d (%s, %0d coasting edges)", trial + 1, level, stop_coast[trial]);
      while (host_head != host_tail)
        @(posedge usb_clk);
      step_resyncs = resyncs;
      late_strobes = 0;
      open_account();
      fork
        core_packet(250, -1);
        begin
          repeat (60 + 45 * trial) @(posedge usb_clk);
          stop_bridge_clock(1'(trial % 2));
          #1;
          took_last = host_took;
          lock_loss_reset(stop_coast[trial], stop_quiesce[trial]);
          restart_bridge_clock();
          seq_unknown = 1'b1;
        end
      join
      check(took_last, $sformatf("%s: the host took a word at the last edge", step));
      `WAIT_FOR($sformatf("%s: USB_RESYNC", step), 40000, resyncs >= step_resyncs + 1)
      core_packet(2, -1);
      `WAIT_FOR($sformatf("%s: packet after the stop", step), 20000, next_seq >= core_seq)
      $display("  host: %0d upstream words discarded so far", discarded[0]);
      check_stop(step);
    end
  endtask

  // Stop with RXF_N low and the last word of a write command held on the
  // bus, so that a take at a coasting edge would complete the command
  task automatic downstream_stop_cases();
    string step;
    string level;
    int    start;
    int    delivered;
    int    executed;
    int    answered;
    int    unfinished;
    int    twice;
    logic  found;

    $display("smoke_usb: bridge clock stops in a host command stream");
    for (int trial = 0; trial < 5; trial++) begin
      level = "low";
      if (trial == 3)
        level = "high";
      step = $sformatf("command stop %0d (%s, %0d coasting edges)", trial + 1, level, stop_coast[trial]);
      while (host_head != host_tail)
        @(posedge usb_clk);
      repeat (50) @(posedge usb_clk);
      step_resyncs = resyncs;
      step_replies = replies_ok;
      late_strobes = 0;
      open_account();
      stream_bad = 0;
      for (int index = 0; index < 256; index++) begin
        stream_replies[index]  = 0;
        stream_executed[index] = 0;
      end

      // Queue 40 write commands of four words
      start = host_tail;
      for (int index = 0; index < 40; index++)
        host_command(2, 2, 16'h6000 | 16'(index), 1'b0);

      // Stop right after the edge at which the third word of a command is
      // taken, or at the falling edge before RD_N would take the fourth
      waited = 0;
      found  = 1'b0;
      while (!found && waited < 20000) begin
        if (trial == 3) begin
          @(posedge pin_clk);
          #0;
          found = host_head - start >= 16 && (host_head - start) % 4 == 3 && host_head != host_tail;
        end else begin
          @(negedge pin_clk);
          found = !usb_rd_n && !usb_oe_n && host_head != host_tail
                  && host_head - start >= 4 * (4 + 3 * trial) && (host_head - start) % 4 == 3;
        end
        waited++;
      end
      pin_running = 1'b0;
      check(found, $sformatf("%s: stopped with RXF_N low and the last word of a command on the bus", step));
      delivered = (host_head - start) / 4;
      lock_loss_reset(stop_coast[trial], stop_quiesce[trial]);

      // Drop the rest of the host queue with the bridge reset
      host_tail = host_head;
      restart_bridge_clock();
      `WAIT_FOR($sformatf("%s: USB_RESYNC", step), 40000, resyncs >= step_resyncs + 1)
      repeat (600) @(posedge usb_clk);
      host_command(1, 0, 16'h0007, 1'b1);
      `WAIT_FOR($sformatf("%s: reply after the stop", step), 20000, replies_ok >= step_replies + 1)

      executed   = 0;
      answered   = 0;
      unfinished = 0;
      twice      = 0;
      for (int index = 0; index < 40; index++) begin
        executed += stream_executed[index] != 0;
        answered += stream_replies[index] != 0;
        if (index >= delivered && stream_executed[index] + stream_replies[index] != 0)
          unfinished++;
        if (stream_executed[index] > 1 || stream_replies[index] > 1)
          twice++;
      end
      $display("  host: %0d commands finished before the stop, %0d executed, %0d answered",
               delivered, executed, answered);
      check(unfinished == 0,
            $sformatf("%s: no command executed that the host did not finish (%0d)", step, unfinished));
      check(twice == 0 && stream_bad == 0,
            $sformatf("%s: no command executed or answered twice (%0d), no bad reply (%0d)",
                      step, twice, stream_bad));
      check_stop(step);
    end
  endtask

  // Stop inside or at the end of a TXE_N stall
  task automatic stall_stop_cases();
    string step;
    string stall_names [3] = '{"stall ends at the last edge", "stall starts at the last edge",
                              "stall across the stop"};
    int    coasts [3] = '{8, 5, 40};
    int    quiesce_edges [3] = '{99, 2, 10};

    $display("smoke_usb: bridge clock stops around a TXE_N stall");
    stall_enable = 1'b0;
    for (int trial = 0; trial < 3; trial++) begin
      step = $sformatf("stall stop %0d, %s", trial + 1, stall_names[trial]);
      while (host_head != host_tail)
        @(posedge usb_clk);
      step_resyncs = resyncs;
      late_strobes = 0;
      open_account();
      fork
        core_packet(250, -1);
        begin
          repeat (80 + 60 * trial) @(posedge usb_clk);
          @(negedge pin_clk);
          case (trial)
            0: begin
              stall_left = 6;
              repeat (7) @(posedge pin_clk);
              pin_running = 1'b0;
            end
            1: begin
              stall_left = 21;
              @(posedge pin_clk);
              pin_running = 1'b0;
            end
            default: begin
              stall_left = 34;
              repeat (4) @(posedge pin_clk);
              stop_bridge_clock(1'b0);
            end
          endcase
          #2;
          $display("  host: TXE_N %b while the bridge clock is stopped", usb_txe_n);
          lock_loss_reset(coasts[trial], quiesce_edges[trial]);
          restart_bridge_clock();
          seq_unknown = 1'b1;
        end
      join
      `WAIT_FOR($sformatf("%s: USB_RESYNC", step), 40000, resyncs >= step_resyncs + 1)
      core_packet(2, -1);
      `WAIT_FOR($sformatf("%s: packet after the stop", step), 20000, next_seq >= core_seq)
      check_stop(step);
    end
  endtask

  // Raise the quiesce in traffic and watch the bus, the transmit queue and
  // the word counts from the edge at which quiesced rises
  task automatic quiesce_cases();
    string       step;
    int          start;
    int          delay;
    int          sent;
    int          read;
    int          words_seen;
    int          head_seen;
    logic [46:0] counts_seen;
    logic [46:0] counts_now;
    logic        moved;

    $display("smoke_usb: quiesce acknowledgement");
    for (int trial = 0; trial < 3; trial++) begin
      step = $sformatf("quiesce %0d", trial + 1);
      stall_enable = trial == 1;
      while (host_head != host_tail)
        @(posedge usb_clk);
      step_resyncs = resyncs;
      stream_bad = 0;
      open_account();
      start = host_tail;
      // Quiesce the third time while the bridge reads commands
      fork
        if (trial < 2)
          core_packet(250, -1);
        begin
          repeat (100 + 37 * trial) @(posedge usb_clk);
          if (trial == 2) begin
            for (int index = 0; index < 40; index++)
              host_command(2, 2, 16'h6000 | 16'(index), 1'b0);
            `WAIT_FOR($sformatf("%s: RD_N low in a command stream", step), 20000,
                      !usb_rd_n && host_head - start >= 40)
          end
          usb_quiesce <= 1'b1;
          delay = 0;
          do begin
            @(negedge usb_clk);
            delay++;
          end while (!usb_quiesced && delay < 64);
          check(usb_quiesced && delay <= 8,
                $sformatf("%s: quiesced rises within 8 cycles of the quiesce (%0d)", step, delay));

          // Take what the edge at which quiesced rose left, then look for
          // any change over 32 cycles
          counts_seen = {bridge.framer.in_bridge, bridge.framer.owed, bridge.ack_ptr};
          words_seen  = words_in;
          head_seen   = host_head;
          sent  = 0;
          read  = 0;
          moved = 1'b0;
          repeat (32) begin
            sent += !usb_wr_n;
            read += !usb_rd_n;
            @(negedge usb_clk);
            counts_now = {bridge.framer.in_bridge, bridge.framer.owed, bridge.ack_ptr};
            moved |= counts_now != counts_seen;
          end
          check(sent == 0 && words_in == words_seen,
                $sformatf("%s: no word driven or taken after quiesced rises (%0d strobes, %0d words)",
                          step, sent, words_in - words_seen));
          check(!moved, $sformatf("%s: no count or queue change after quiesced rises", step));
          check(read == 0 && host_head == head_seen,
                $sformatf("%s: no host word read after quiesced rises (%0d strobes, %0d words)",
                          step, read, host_head - head_seen));

          // Reset as the sequencer does, with the quiesce dropping
          usb_rst = 1'b1;
          host_tail = host_head;
          repeat (32) @(posedge usb_clk);
          usb_rst <= 1'b0;
          usb_quiesce <= 1'b0;
          seq_unknown = 1'b1;
        end
      join
      @(negedge usb_clk);
      check(!usb_quiesced, $sformatf("%s: quiesced low after the reset", step));
      `WAIT_FOR($sformatf("%s: USB_RESYNC", step), 40000, resyncs >= step_resyncs + 1)
      core_packet(2, -1);
      `WAIT_FOR($sformatf("%s: packet after the reset", step), 20000, next_seq >= core_seq)
      check(stream_bad == 0, $sformatf("%s: every command reply as sent (%0d bad)", step, stream_bad));
      check_step_accounts(step);
    end
    stall_enable = 1'b0;
  endtask

  initial begin
    both_reset_at_loss = $test$plusargs("both_reset_at_loss");
    stop_only = $test$plusargs("stop_only");
    if (both_reset_at_loss)
      $display("smoke_usb: both_reset asserted with the usb reset at the loss of usb_clk");
    $display("smoke_usb: power-up");
    repeat (5) @(posedge ctrl_clk);
    both_reset <= 1'b0;
    repeat (5) @(posedge ctrl_clk);
    ctrl_rst <= 1'b0;
    repeat (3) @(posedge core_clk);
    core_rst <= 1'b0;
    repeat (3) @(posedge usb_clk);
    usb_rst <= 1'b0;
    host_command(1, 0, 16'h0001, 1'b0);
    repeat (4) @(posedge ctrl_clk);
    control_outputs = {usb_wr_n, usb_rd_n, usb_oe_n, drive, up_ready, data_ready, reply_ready,
                       command_valid, command_ready, cmd_valid, rep_ready, writer_stopped, active};
    check((^control_outputs) !== 1'bx,
          $sformatf("no unknown control output after reset (%b)", control_outputs));
    `WAIT_FOR("USB_RESYNC after power-up", 20000, resyncs >= 1)

    if (stop_only)
      $display("smoke_usb: stop cases only");
    else
      traffic_cases();
    upstream_stop_cases();
    downstream_stop_cases();
    stall_stop_cases();
    quiesce_cases();

    check(contention == 0, $sformatf("no bus contention (%0d cycles)", contention));
    check(ctrl_data_errors == 0, "write data reaches the ctrl side");
    check(!cut_pending, "no cut packet left unexplained");
    check(expected_head == expected_tail, "every command answered");
    check_accounts("end of the test");
    $display("smoke_usb: %0d words from the bridge, %0d data packets", words_in, data_packets);
    $display("%0d passed, %0d failed", passes, fails);
    $finish(0);
  end

  initial begin
    #10_000_000;
    check(1'b0, "finished before the time limit");
    $display("  state: next_seq %0d core_seq %0d replies %0d/%0d resyncs %0d pos %0d up_ready %b cmd_valid %b ctrl_taken %0d",
             next_seq, core_seq, replies_ok, expected_tail, resyncs, packet_pos, up_ready, cmd_valid, ctrl_taken);
    $display("%0d passed, %0d failed", passes, fails);
    $finish(0);
  end

endmodule
