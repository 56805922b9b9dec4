// Event list smoke test

`timescale 1ns / 1ps

module smoke_event_list;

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
  logic             run_start = 1'b0;
  logic             list_enable = 1'b1;
  logic [47:0]      timestamp = 48'h0005_0000_0000;
  logic [7:0]       sync_low = 8'd6;
  logic [7:0]       event_valid = '0;
  logic [7:0][1:0]  event_filter;
  logic [7:0][15:0] event_energy;
  logic [7:0][47:0] event_time;
  logic [7:0][3:0]  event_pixel_tag;
  logic [7:0][1:0]  event_sync_gen;
  logic [7:0]       event_no_cf;
  logic             marker_valid = 1'b0;
  logic [63:0]      marker_record = '0;
  logic [63:0]      list_record;
  logic             list_valid;
  logic             list_ready;
  logic [12:0]      list_level;
  logic [31:0]      list_dropped;
  logic [16:0]      flush_cycles = 17'd200;
  logic             flush_request = 1'b0;
  logic             list_block_start;
  logic             list_send;
  logic             list_priority;

  event_list dut (.*);

  // Event fields: energy counts up per channel, timestamp marks the channel
  int sent = 0;

  for (genvar c = 0; c < 8; c++) begin : g_fields
    assign event_filter[c]    = 2'(c);
    assign event_time[c]      = {15'd0, 1'b1, 32'(c) << 24 | 32'(sent)};
    assign event_pixel_tag[c] = 4'(c + 1);
    assign event_sync_gen[c]  = 2'(c);
    assign event_no_cf[c]     = c[0];
    assign event_energy[c]    = 16'(sent);
  end

  // Readout model: start a block when one is due, take min(level, 256)
  logic host_ready = 1'b0;
  int   block_left = 0;
  int   block_total = 0;
  int   block_size [0:1023];
  int   block_cycle [0:1023];
  int   cycle = 0;
  int   popped = 0;

  assign list_block_start = host_ready && block_left == 0 && list_send;
  assign list_ready       = block_left != 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (list_valid && list_ready)
      popped <= popped + 1;
    if (list_block_start) begin
      block_left               <= (list_level > 13'd256) ? 256 : int'(list_level);
      block_size[block_total]  <= (list_level > 13'd256) ? 256 : int'(list_level);
      block_cycle[block_total] <= cycle;
      block_total              <= block_total + 1;
    end else if (list_valid && list_ready)
      block_left <= block_left - 1;
  end

  // Collect records
  logic [63:0] records [0:16383];
  int          received = 0;

  always @(posedge clk)
    if (list_valid && list_ready) begin
      records[received] <= list_record;
      received          <= received + 1;
    end

  // Inputs change 1 ns after an edge, so they belong to the cycle that the
  // variable cycle then holds
  task automatic step;
    @(posedge clk);
    #1;
  endtask

  task automatic offer(input logic [7:0] channels);
    event_valid = channels;
    step();
    event_valid = '0;
    sent        = sent + 1;
  endtask

  task automatic wait_until(input int target);
    while (cycle < target)
      step();
  endtask

  task automatic drain_all;
    int quiet = 0;
    int spent = 0;
    host_ready = 1'b1;
    while (quiet < 8 && spent < 200000) begin
      step();
      spent++;
      quiet = (list_level == 13'd0 && block_left == 0 && !list_valid) ? quiet + 1 : 0;
    end
    host_ready = 1'b0;
    check("the list drains within 200,000 cycles", quiet == 8);
  endtask

  // First cycle from now in which list_send is high
  task automatic wait_send(output int at);
    int spent = 0;
    while (!list_send && spent < 200000) begin
      step();
      spent++;
    end
    at = cycle;
  endtask

  int base;
  int events;
  int gaps;
  int dropped;
  int latency;
  int offered_at;
  int level_at;
  int send_at;
  int blocks_before;
  int popped_before;
  logic [7:0] seen;
  logic low_at_255;

  initial begin
    repeat (3) step();
    rst = 1'b0;
    step();

    $display("event_list: one event");
    offer(8'b0000_1000);
    drain_all();
    check("one record", received == 1);
    check("event energy word", records[0][63:32] == {3'd0, 3'd3, 2'd3, 1'b1, 2'd3, 1'b1, 4'd4, 16'd0});
    check("event timestamp word", records[0][31:0] == 32'h0300_0000);

    $display("event_list: marker ahead of a record in the same cycle");
    base = received;
    marker_record = 64'h8000_0001_0000_0002;
    marker_valid  = 1'b1;
    event_valid   = 8'b0000_0001;
    step();
    marker_valid = 1'b0;
    event_valid  = '0;
    drain_all();
    check("marker first", records[base] == 64'h8000_0001_0000_0002);
    check("record second", records[base + 1][60:58] == 3'd0 && received == base + 2);

    $display("event_list: eight channels in one cycle");
    base = received;
    offer(8'hFF);
    drain_all();
    seen = '0;
    for (int i = 0; i < 8; i++)
      seen[records[base + i][60:58]] = 1'b1;
    check("eight records, one per channel", received == base + 8 && seen == 8'hFF);

    $display("event_list: flush timer of a lone record, 200 cycles");
    offered_at = cycle;
    offer(8'b0000_0001);
    while (list_level == 13'd0)
      step();
    level_at = cycle;
    latency = level_at - 1 - offered_at;
    wait_send(send_at);
    $display("event_list: record taken %0d cycles after the event, due %0d cycles later",
             latency, send_at - (level_at - 1));
    check("a lone record is due exactly 200 cycles after it is taken",
          send_at - (level_at - 1) == 200);
    drain_all();

    $display("event_list: record taken in the cycle a block starts");
    host_ready = 1'b1;
    offered_at = cycle + 4;
    blocks_before = block_total;
    wait_until(offered_at);
    offer(8'b0000_0010);
    wait_until(offered_at + 200);
    offer(8'b0000_0100);
    while (block_total == blocks_before)
      step();
    check("first block starts when the first record is due, with that record only",
          block_cycle[blocks_before] == offered_at + latency + 200 && block_size[blocks_before] == 1);
    step();
    wait_send(send_at);
    check("a record taken in the block start cycle restarts the timer",
          send_at == offered_at + latency + 400);
    drain_all();

    $display("event_list: 256 records make a block due");
    flush_cycles = 17'd100000;
    for (int i = 0; i < 255; i++)
      offer(8'b0000_0001);
    repeat (10) step();
    low_at_255 = !list_send && list_level == 13'd255;
    offer(8'b0000_0001);
    while (list_level != 13'd256)
      step();
    check("256 records make a block due, 255 do not", low_at_255 && list_send);
    blocks_before = block_total;
    drain_all();
    check("the block takes all 256 records", block_total == blocks_before + 1 &&
                                             block_size[blocks_before] == 256);

    $display("event_list: a block of 256 leaves the timer running");
    flush_cycles = 17'd2000;
    offered_at = cycle;
    for (int i = 0; i < 300; i++)
      offer(8'b0000_0001);
    repeat (10) step();
    blocks_before = block_total;
    host_ready = 1'b1;
    while (block_total == blocks_before)
      step();
    while (list_level > 13'd44 || list_send)
      step();
    wait_send(send_at);
    check("block of 256 out of 300", block_size[blocks_before] == 256);
    check("the 44 left are due 2,000 cycles after the first of the 300 was taken",
          send_at == offered_at + latency + 2000);
    drain_all();
    check("then one block of 44", block_total == blocks_before + 2 &&
                                  block_size[blocks_before + 1] == 44);

    $display("event_list: STOP flush of 100 records, 50 more after it");
    flush_cycles = 17'd100000;
    for (int i = 0; i < 100; i++)
      offer(8'b0000_0001);
    repeat (10) step();
    check("100 records wait, none due", list_level == 13'd100 && !list_send && !list_priority);
    flush_request = 1'b1;
    step();
    flush_request = 1'b0;
    check("the flush raises list_priority in the next cycle", list_priority && list_send);
    for (int i = 0; i < 50; i++)
      offer(8'b0000_0001);
    repeat (10) step();
    check("list_priority holds while the host stalls", list_priority && list_level == 13'd150);
    popped_before = popped;
    host_ready = 1'b1;
    for (int i = 0; i < 5000 && list_priority; i++)
      step();
    $display("event_list: list_priority fell after %0d records", popped - popped_before);
    check("list_priority falls once the 100 flushed records have left",
          !list_priority && popped - popped_before == 100);
    drain_all();

    $display("event_list: STOP flush of an empty FIFO");
    flush_request = 1'b1;
    step();
    flush_request = 1'b0;
    check("no list_priority without records", !list_priority && !list_send);

    $display("event_list: fill the FIFO, then the gap marker");
    flush_cycles = 17'd200;
    run_start = 1'b1;
    step();
    run_start = 1'b0;
    base = received;
    for (int i = 0; i < 4400; i++)
      offer(8'hFF);
    repeat (4) step();
    check("level stops at 4,096", list_level == 13'd4096);
    drain_all();
    dropped = int'(list_dropped);
    events = 0;
    gaps = 0;
    for (int i = base; i < received; i++)
      if (records[i][63:61] == 3'd0)
        events++;
      else if (records[i][63:61] == 3'd2)
        gaps += int'(records[i][31:0]);
    check("gap marker first after the FIFO was full", records[base + 4096][63:61] == 3'd2);
    check("gap marker epoch and sync count",
          records[base + 4096][47:32] == 16'h0005 && records[base + 4096][60:53] == 8'd6);
    check("records and drops add up", events + gaps == 4400 * 8 && gaps == dropped);
    events = 0;
    for (int i = base; i < base + 4096; i++)
      if (records[i][63:61] == 3'd0)
        events++;
    $display("event_list: %0d of the first 4,096 records are events", events);
    check("events still reach the FIFO under overload", events >= 4096 * 8 / 9 - 2);

    $display("event_list: stall budget of the FIFO at 8 Mcps");
    check("255 waiting records and 128, 63 and 126 us at 8 Mcps fit in 4,096",
          255 + 1024 + 504 + 1012 <= 4096);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #10ms;
    $display("FAIL: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
