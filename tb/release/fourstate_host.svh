// Bridge host for Icarus

  // Fixed arrays replace the queues of the top-level host model, which
  // Icarus 13 does not elaborate. The pin timing is the same.
  localparam int HOST_DEPTH = 1024;

  // Pins
  logic [31:0] host_queue [HOST_DEPTH];
  int          host_head = 0;
  int          host_tail = 0;
  logic [31:0] host_word = FILL;
  logic        host_drive;
  longint      usb_edges = 0;

  assign usb_data = host_drive ? host_word : 32'bz;
  assign usb_be   = host_drive ? 4'hF : 4'bz;

  // Take and release the bus 2 ns after OE_N changes
  assign #2 host_drive = !usb_oe_n;

  // Decide each transfer between edges, as the top-level host does
  always @(negedge usb_clk) begin
    if (usb_wr_n === 1'b0 && usb_txe_n === 1'b0)
      host_take(usb_data);
    if (usb_rd_n === 1'b0 && usb_rxf_n === 1'b0 && usb_oe_n === 1'b0 && host_head != host_tail)
      host_head = (host_head + 1) % HOST_DEPTH;
  end

  always @(posedge usb_clk) begin
    usb_edges++;
    usb_txe_n <= #1 1'b0;
    usb_rxf_n <= #1 host_head == host_tail;
    host_word <= #1 host_head != host_tail ? host_queue[host_head] : FILL;
  end

  task automatic host_send(input logic [31:0] word);
    host_queue[host_tail] = word;
    host_tail = (host_tail + 1) % HOST_DEPTH;
  endtask

  // Upstream packets: headers, status codes and the last register reply
  logic [31:0] packet [8];
  int          packet_length = 0;
  int          packet_count = 0;
  int          header_fills = 0;
  int          statuses [8];
  logic [31:0] reply_echo;
  logic [31:0] reply_status;
  logic [31:0] reply_data;
  int          replies = 0;

  initial
    for (int index = 0; index < 8; index++)
      statuses[index] = 0;

  task automatic host_take(input logic [31:0] word);
    logic [3:0] kind;
    int         reads;
    if (packet_count == 0) begin
      if (word == FILL) begin
        header_fills++;
        return;
      end
      packet_length = int'(word[23:0]);
      kind = word[31:28];
      if (packet_length < 2 || kind < 4'd1 || kind > 4'd6) begin
        check(1'b0, "upstream header", $sformatf("%h", word));
        return;
      end
    end
    if (packet_count < 8)
      packet[packet_count] = word;
    packet_count++;
    if (packet_count < packet_length)
      return;

    kind = packet[0][31:28];
    if (kind == 4'd5) begin
      if (packet[1][15:0] < 8)
        statuses[packet[1][15:0]]++;
      $display("host: status %0d after %0d fill words at %t", packet[1][15:0], header_fills, $time);
      if (packet[1][15:0] == 16'(STATUS_USB_RESYNC)) begin
        $display("host: USB_RESYNC, sending 512 fill words");
        for (int index = 0; index < 512; index++)
          host_send(FILL);
      end
    end else if (kind == 4'd1) begin
      reads = packet[1][31:28] == 4'd1 ? int'(packet[1][27:20]) + 1 : 0;
      reply_echo   = packet[1];
      reply_data   = reads > 0 ? packet[2] : 32'h0;
      reply_status = packet[2 + reads];
      replies++;
    end else begin
      $display("host: packet type %0d, %0d words at %t", kind, packet_length, $time);
    end
    packet_count = 0;
    header_fills = 0;
  endtask

  function automatic int status_count(input int code);
    return statuses[code];
  endfunction

  // Single-register commands

  int          command_error;
  bit          command_answered;

  task automatic register_command(input bit write, input int address, input logic [31:0] wdata,
                                  output logic [31:0] rdata);
    logic [31:0] header;
    int          seen;
    longint      deadline;
    header = {write ? 4'd2 : 4'd1, 8'd0, 4'd0, 16'(address)};
    seen = replies;
    host_send(header);
    if (write)
      host_send(wdata);
    command_answered = 1'b0;
    deadline = usb_edges + 30000;
    while (!command_answered && usb_edges < deadline) begin
      @(posedge usb_clk);
      if (replies != seen && reply_echo == header)
        command_answered = 1'b1;
    end
    command_error = command_answered ? int'(reply_status[15:12]) : -1;
    rdata = reply_data;
  endtask

  task automatic register_write(input int address, input logic [31:0] value, input string what);
    logic [31:0] unused;
    register_command(1'b1, address, value, unused);
    check(command_answered && command_error == ERROR_OK, what,
          $sformatf("write %04h = %h, error %0d", address, value, command_error));
  endtask

  task automatic register_read(input int address, output logic [31:0] value);
    register_command(1'b0, address, 32'h0, value);
    if (!command_answered || command_error != ERROR_OK)
      check(1'b0, $sformatf("register read %04h", address), $sformatf("error %0d", command_error));
  endtask
