// Bridge host model

  // Pins
  logic [31:0] host_queue [$];
  logic [31:0] host_word = FILL;
  logic        host_drive;
  int          stall_chance = 0;
  int          stall_max = 8;
  int          stall_left = 0;
  bit          stall_hold = 1'b0;
  longint      words_up = 0;
  longint      words_down = 0;
  longint      usb_edges = 0;
  int          refused_per_ten = 0;
  longint      refused_edges = 0;

  assign usb_data = host_drive ? host_word : 32'bz;
  assign usb_be   = host_drive ? 4'hF : 4'bz;

  // Take and release the bus 2 ns after OE_N changes
  assign #2 host_drive = !usb_oe_n;

  // Transfers as the bridge makes them: each is decided at the falling edge
  // from the pins that the bridge sees at the next rising edge, and made at
  // that rising edge. The bridge clock stops only while the bridge is in
  // reset, so a decision whose rising edge does not follow within a period
  // is dropped.
  bit          up_due = 1'b0;
  bit          down_due = 1'b0;
  logic [31:0] up_word;
  realtime     decided_at = 0.0;
  longint      down_edge = 0;
  logic [31:0] host_took_word;
  event        host_took;
  event        host_gave;
  event        host_edge;

  always @(negedge usb_clk) begin
    up_due     = !usb_wr_n && !usb_txe_n;
    up_word    = usb_data;
    down_due   = !usb_rd_n && !usb_rxf_n && !usb_oe_n && host_queue.size() > 0;
    decided_at = $realtime;
  end

  // Edges 10 - N to 9 of every ten, for N in refused_per_ten
  function automatic bit refused_edge(input longint number);
    return refused_per_ten > 0 && number % 10 >= 10 - refused_per_ten;
  endfunction

  // Make the decided transfers, stall at random and offer host words. A
  // stall keeps TXE_N high for at least two edges, as the bridge does.
  always @(posedge usb_clk) begin
    usb_edges++;
    if (usb_txe_n)
      refused_edges++;
    if ($realtime - decided_at > 10.0) begin
      up_due   = 1'b0;
      down_due = 1'b0;
    end
    if (up_due) begin
      words_up++;
      host_took_word = up_word;
      host_take(up_word);
      -> host_took;
    end
    if (down_due && host_queue.size() > 0) begin
      void'(host_queue.pop_front());
      words_down++;
      down_edge = usb_edges;
      -> host_gave;
    end
    up_due   = 1'b0;
    down_due = 1'b0;

    if (stall_left > 0)
      stall_left--;
    else if (stall_chance > 0 && $urandom_range(stall_chance - 1) == 0)
      stall_left = 2 + $urandom_range(stall_max - 2);
    usb_txe_n <= #1 stall_left > 0 || stall_hold || refused_edge(usb_edges + 1);
    usb_rxf_n <= #1 host_queue.size() == 0;
    host_word <= #1 host_queue.size() > 0 ? host_queue[0] : FILL;
    -> host_edge;
  end

  task automatic host_send(input logic [31:0] word);
    host_queue.push_back(word);
  endtask

  task automatic host_send_fills(input int count);
    repeat (count)
      host_queue.push_back(FILL);
  endtask

  // Upstream packets
  logic [31:0] packet [$];
  int          packet_length = 0;
  int          header_fills = 0;
  int          protocol_errors = 0;
  int          packets_by_type [16];
  int          trailing_fills;

  logic [31:0] pixel_words [$];
  int          pixel_first [$];
  int          pixel_length [$];
  int          pixel_cut [$];
  int          pixel_list_before [$];
  longint      pixel_bridge_edges [$];
  longint      pixel_refused_edges [$];
  longint      packet_edge = 0;
  longint      packet_refused = 0;

  logic [63:0] list_records [$];
  int          list_block_size [$];
  int          list_blocks = 0;
  int          list_sequence_next = -1;
  int          list_sequence_errors = 0;

  int          status_code [$];
  logic [31:0] status_arg1 [$];
  logic [31:0] status_arg2 [$];
  int          status_fills [$];

  logic [31:0] reply_echo [$];
  logic [31:0] reply_status [$];
  logic [31:0] reply_data [$];
  int          reply_first [$];
  int          reply_words [$];

  int          spectrum_channel [$];
  logic [31:0] spectrum_words [$];

  logic [31:0] trace_words [$];
  int          trace_first [$];
  int          trace_length [$];
  longint      pixel_edge [$];

  task automatic protocol_error(input string what);
    protocol_errors++;
    if (protocol_errors <= 20)
      $display("host: protocol error: %s at %t", what, $time);
  endtask

  task automatic host_take(input logic [31:0] word);
    if (packet.size() == 0) begin
      if (word == FILL) begin
        header_fills++;
        return;
      end
      packet_length = int'(word[23:0]);
      if (packet_length < 2 || packet_length >= 16384 || packet_length % 2 != 0
          || !(word[31:28] inside {4'd1, 4'd2, 4'd3, 4'd4, 4'd5, 4'd6})) begin
        protocol_error($sformatf("header %h", word));
        return;
      end
      packet_edge    = usb_edges;
      packet_refused = refused_edges;
    end
    packet.push_back(word);
    if (packet.size() == packet_length) begin
      host_packet();
      packet.delete();
      header_fills = 0;
    end
  endtask

  task automatic host_packet();
    trailing_fills = 0;
    for (int index = packet_length - 1; index > 0 && packet[index] == FILL; index--)
      trailing_fills++;
    packets_by_type[packet[0][31:28]]++;
    case (packet[0][31:28])
      4'd1: begin
        int reads;
        reads = packet[1][31:28] == 4'd1 ? int'(packet[1][27:20]) + 1 : 0;
        if (packet_length < 3 + reads) begin
          protocol_error($sformatf("reply of %0d words to %h", packet_length, packet[1]));
        end else begin
          reply_echo.push_back(packet[1]);
          reply_status.push_back(packet[2 + reads]);
          reply_first.push_back(reply_data.size());
          reply_words.push_back(reads);
          for (int index = 0; index < reads; index++)
            reply_data.push_back(packet[2 + index]);
        end
      end
      4'd2: begin
        pixel_first.push_back(pixel_words.size());
        pixel_length.push_back(packet_length);
        pixel_cut.push_back(trailing_fills >= 2 ? trailing_fills : 0);
        pixel_list_before.push_back(list_records.size());
        pixel_edge.push_back(ref_edges);
        pixel_bridge_edges.push_back(usb_edges - packet_edge + 1);
        pixel_refused_edges.push_back(refused_edges - packet_refused);
        foreach (packet[index])
          pixel_words.push_back(packet[index]);
        $display("host: pixel record %0d, %0d words%s at %t", packet[1], packet_length,
                 trailing_fills >= 2 ? $sformatf(", last %0d words fill", trailing_fills) : "", $time);
      end
      4'd3: begin
        int count;
        int block_number;
        count    = int'(packet[1][15:0]);
        block_number = int'(packet[1][31:16]);
        list_blocks++;
        list_block_size.push_back(count);
        if (packet_length != 2 + 2 * count && trailing_fills == 0)
          protocol_error($sformatf("list block of %0d words holds %0d records", packet_length, count));
        if (list_sequence_next >= 0 && block_number != list_sequence_next)
          list_sequence_errors++;
        list_sequence_next = (block_number + 1) % 65536;
        // Each record is one little-endian 64-bit word, first bus word low
        for (int index = 0; index < count && 3 + 2 * index < packet_length; index++)
          list_records.push_back({packet[3 + 2 * index], packet[2 + 2 * index]});
      end
      4'd4: begin
        trace_first.push_back(trace_words.size());
        trace_length.push_back(packet_length);
        foreach (packet[index])
          trace_words.push_back(packet[index]);
        $display("host: trace block of channel %0d, %0d words at %t", packet[1][2:0], packet_length, $time);
      end
      4'd5: begin
        status_code.push_back(int'(packet[1][15:0]));
        status_arg1.push_back(packet[2]);
        status_arg2.push_back(packet[3]);
        status_fills.push_back(header_fills);
        $display("host: status %0d (%h %h) after %0d fill words at %t", packet[1][15:0], packet[2],
                 packet[3], header_fills, $time);
        if (packet[1][15:0] == 16'(STATUS_USB_RESYNC)) begin
          $display("host: USB_RESYNC, sending 512 fill words");
          host_send_fills(512);
        end
      end
      4'd6: begin
        spectrum_channel.push_back(int'(packet[1][2:0]));
        for (int index = 0; index < 4096; index++)
          spectrum_words.push_back(4 + index < packet_length ? packet[4 + index] : FILL);
        if (packet_length != 4100)
          protocol_error($sformatf("run spectrum block of %0d words", packet_length));
      end
      default: ;
    endcase
  endtask

  function automatic int status_count(input int code);
    int count;
    count = 0;
    foreach (status_code[index])
      if (status_code[index] == code)
        count++;
    return count;
  endfunction

  // Register commands

  logic [31:0] command_data [256];
  logic [31:0] read_data [256];
  int          command_error;
  int          command_done;
  bit          command_answered;

  // Send a command and wait for its reply. The command data and the read
  // data are in command_data and read_data.
  task automatic register_command(input bit write, input int address, input int registers,
                                  input int limit_us = 300);
    logic [31:0] header;
    int          first_reply;
    longint      deadline;
    header = {write ? 4'd2 : 4'd1, 8'(registers - 1), 4'd0, 16'(address)};
    first_reply = reply_echo.size();
    host_send(header);
    if (write)
      for (int index = 0; index < registers; index++)
        host_send(command_data[index]);
    command_answered = 1'b0;
    deadline = usb_edges + longint'(limit_us) * 100;
    while (!command_answered && usb_edges < deadline) begin
      @(posedge usb_clk);
      for (int index = first_reply; index < reply_echo.size(); index++)
        if (reply_echo[index] == header) begin
          command_answered = 1'b1;
          command_error = int'(reply_status[index][15:12]);
          command_done  = int'(reply_status[index][8:0]);
          for (int word = 0; word < reply_words[index]; word++)
            read_data[word] = reply_data[reply_first[index] + word];
        end
    end
    if (!command_answered) begin
      command_error = -1;
      command_done  = 0;
    end
  endtask

  task automatic register_write(input int address, input logic [31:0] value, input string what = "");
    command_data[0] = value;
    register_command(1'b1, address, 1);
    if (what != "")
      check(command_answered && command_error == ERROR_OK, what,
            $sformatf("write %04h = %h: %s", address, value, error_text()));
    else if (!command_answered || command_error != ERROR_OK)
      check(1'b0, $sformatf("register write %04h", address), error_text());
  endtask

  task automatic register_read(input int address, output logic [31:0] value);
    register_command(1'b0, address, 1);
    value = read_data[0];
    if (!command_answered || command_error != ERROR_OK)
      check(1'b0, $sformatf("register read %04h", address), error_text());
  endtask

  function automatic string error_text();
    if (!command_answered)
      return "no reply";
    return $sformatf("error %0d after %0d accesses", command_error, command_done);
  endfunction

  // Wait a number of reference clock cycles
  task automatic wait_cycles(input int cycles);
    repeat (cycles)
      @(posedge ref_clk);
  endtask
