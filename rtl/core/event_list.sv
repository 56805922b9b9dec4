// Event list

module event_list (
  input  logic             clk,
  input  logic             rst,
  input  logic             run_start,
  input  logic             list_enable,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [47:0]      timestamp,        // gap marker uses bits 47:32 only
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [7:0]       sync_low,
  input  logic [7:0]       event_valid,
  input  logic [7:0][1:0]  event_filter,
  input  logic [7:0][15:0] event_energy,
  input  logic [7:0][47:0] event_time,
  input  logic [7:0][3:0]  event_pixel_tag,
  input  logic [7:0][1:0]  event_sync_gen,
  input  logic [7:0]       event_no_cf,
  input  logic             marker_valid,
  input  logic [63:0]      marker_record,
  output logic [63:0]      list_record,
  output logic             list_valid,
  input  logic             list_ready,
  output logic [12:0]      list_level,
  output logic [31:0]      list_dropped,

  // list blocks
  input  logic [16:0]      flush_cycles,
  input  logic             flush_request,
  input  logic             list_block_start,
  output logic             list_send,
  output logic             list_priority
);

  localparam int          DEPTH       = 4096;
  localparam int          RESUME_ROOM = 16;
  localparam int          BLOCK_SIZE  = 256;
  localparam logic [2:0]  TYPE_GAP    = 3'd2;

  // Channel queues
  //
  // An entry holds energy word bits 25:0 and the timestamp word, so the
  // record is rebuilt with the channel number when it leaves the queue.
  // Each queue refills a head register from its LUT RAM so that the
  // arbiter selects between registers only. The head counts as one of the
  // four entries.
  logic [7:0]        queue_push;
  logic [7:0]        queue_drop;
  logic [7:0]        queue_pop;
  logic [7:0]        head_valid;
  logic [7:0][57:0]  head_entry;

  for (genvar c = 0; c < 8; c++) begin : g_queue
    (* ram_style = "distributed" *)
    logic [57:0] entries [4];
    logic [1:0]  write_index;
    logic [1:0]  read_index;
    logic [2:0]  stored;
    logic [2:0]  total;
    logic        refill;

    assign queue_push[c] = event_valid[c] & list_enable & (total != 3'd4);
    assign queue_drop[c] = event_valid[c] & list_enable & (total == 3'd4);
    assign refill        = (stored != 3'd0) & (!head_valid[c] | queue_pop[c]);

    always_ff @(posedge clk)
      if (queue_push[c])
        entries[write_index] <= {event_time[c][31:0], event_filter[c], event_time[c][32],
                                 event_sync_gen[c], event_no_cf[c], event_pixel_tag[c],
                                 event_energy[c]};

    always_ff @(posedge clk)
      if (refill)
        head_entry[c] <= entries[read_index];

    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        write_index   <= '0;
        read_index    <= '0;
        stored        <= '0;
        total         <= '0;
        head_valid[c] <= 1'b0;
      end else begin
        write_index   <= write_index + 2'(queue_push[c]);
        read_index    <= read_index + 2'(refill);
        stored        <= stored + 3'(queue_push[c]) - 3'(refill);
        total         <= total + 3'(queue_push[c]) - 3'(queue_pop[c]);
        head_valid[c] <= refill | (head_valid[c] & !queue_pop[c]);
      end
  end

  // Marker holding slots
  //
  // Markers arrive without a ready, and a gap marker can take the FIFO slot
  // in the same cycle, so two are held.
  logic [1:0][63:0] marker_slot;
  logic [1:0]       marker_count;
  logic             marker_head_index;
  logic             marker_push;
  logic             marker_drop;
  logic             marker_pop;

  assign marker_push = marker_valid & list_enable & ((marker_count != 2'd2) | marker_pop);
  assign marker_drop = marker_valid & list_enable & !marker_push;

  always_ff @(posedge clk)
    if (marker_push)
      marker_slot[marker_head_index ^ marker_count[0]] <= marker_record;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      marker_count      <= '0;
      marker_head_index <= 1'b0;
    end else begin
      marker_count      <= marker_count + 2'(marker_push) - 2'(marker_pop);
      marker_head_index <= marker_head_index ^ marker_pop;
    end

  // Pick one record per cycle
  //
  // The arbiter never waits on the list FIFO. From the cycle the FIFO fills
  // it discards what it takes until there is room for RESUME_ROOM records, so
  // that a host reading just below the arrival rate still gets records
  // between gap markers. A gap marker for a queue or slot overflow waits for
  // a cycle with nothing else to take.
  logic [12:0] level;
  logic [12:0] level_next;
  logic        dropping;
  logic        resume;
  logic        waiting;
  logic        gap_pending;
  logic [31:0] gap_count;
  logic [31:0] gap_total;
  logic [2:0]  last_channel;
  logic [7:0]  after_last;
  logic [7:0]  candidates;
  logic [7:0]  grant;
  logic [2:0]  grant_channel;
  logic        take_gap;
  logic        take_marker;
  logic        take_channel;
  logic        discard;
  logic        accept;
  logic        pop;

  // Grant the lowest waiting channel above the last one, else the lowest
  assign after_last = head_valid & (8'hFE << last_channel);
  assign candidates = (after_last != 8'd0) ? after_last : head_valid;

  always_comb begin
    grant         = '0;
    grant_channel = '0;
    for (int c = 7; c >= 0; c--)
      if (candidates[c]) begin
        grant         = 8'd1 << c;
        grant_channel = 3'(c);
      end
  end

  assign waiting      = (marker_count != 2'd0) | (head_valid != 8'd0);
  assign resume       = dropping & (level <= 13'(DEPTH - RESUME_ROOM));
  assign take_gap     = gap_pending & (dropping ? resume : !waiting);
  assign take_marker  = !take_gap & (marker_count != 2'd0);
  assign take_channel = !take_gap & (marker_count == 2'd0) & (head_valid != 8'd0);
  assign discard      = dropping & !resume & (take_marker | take_channel);
  assign accept       = take_gap | ((take_marker | take_channel) & !discard);
  assign marker_pop   = take_marker;
  assign queue_pop    = take_channel ? grant : 8'd0;

  // Build the record
  logic [63:0] picked_record;
  logic [57:0] channel_entry;

  always_comb begin
    channel_entry = '0;
    for (int c = 0; c < 8; c++)
      channel_entry = channel_entry | ({58{grant[c]}} & head_entry[c]);
  end

  assign picked_record = take_gap    ? {TYPE_GAP, sync_low, 5'd0, timestamp[47:32], gap_total} :
                         take_marker ? marker_slot[marker_head_index] :
                                       {3'd0, grant_channel, channel_entry[25:0], channel_entry[57:26]};

  // Restart the round robin at each run so that the model can follow it
  always_ff @(posedge clk or posedge rst)
    if (rst)
      last_channel <= '0;
    else if (run_start)
      last_channel <= '0;
    else if (take_channel)
      last_channel <= grant_channel;

  // Track the level and the dropping state
  assign level_next = level + 13'(accept) - 13'(pop);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      level    <= '0;
      dropping <= 1'b0;
    end else begin
      level    <= level_next;
      dropping <= (level_next == 13'(DEPTH)) | (dropping & !resume);
    end

  assign list_level = level;

  // Flush timer
  //
  // The timer runs from the first record taken while it is stopped, and a
  // record taken in cycle t is due in cycle t + flush_cycles. A block that
  // takes every record stops it, unless a record is taken in that same cycle,
  // which the block leaves behind and which restarts the timer.
  logic        block_takes_all;
  logic        timer_start;
  logic        timer_running;
  logic [16:0] timer_left;
  logic        timer_due;

  assign block_takes_all = list_block_start & (level <= 13'(BLOCK_SIZE));
  assign timer_start     = accept & (!timer_running | block_takes_all);
  assign timer_due       = timer_running & (timer_left == 17'd0);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      timer_running <= 1'b0;
      timer_left    <= '0;
    end else begin
      timer_running <= timer_start | (timer_running & !block_takes_all);
      if (timer_start)
        timer_left <= flush_cycles - 17'(flush_cycles != 17'd0);
      else if (timer_left != 17'd0)
        timer_left <= timer_left - 17'd1;
    end

  // Count out the records of the STOP flush
  logic [12:0] priority_left;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      priority_left <= '0;
    else if (flush_request)
      priority_left <= level_next;
    else if (pop && priority_left != 13'd0)
      priority_left <= priority_left - 13'd1;

  assign list_priority = priority_left != 13'd0;
  assign list_send     = (level != 13'd0)
                         & ((level >= 13'(BLOCK_SIZE)) | timer_due | list_priority);

  // Count drops
  //
  // The drops of a cycle are added one cycle later to keep the adders off
  // the arbiter path. A gap marker taken in that cycle includes them.
  logic [9:0] drop_seen;
  logic [3:0] drops;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      drop_seen <= '0;
    else
      drop_seen <= {discard, marker_drop, queue_drop};

  always_comb begin
    drops = '0;
    for (int i = 0; i < 10; i++)
      drops = drops + 4'(drop_seen[i]);
  end

  function automatic logic [31:0] add_saturate(input logic [31:0] base, input logic [3:0] more);
    logic [32:0] sum;
    sum = {1'b0, base} + 33'(more);
    return sum[32] ? 32'hFFFF_FFFF : sum[31:0];
  endfunction

  assign gap_total = add_saturate(gap_count, drops);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      gap_count    <= '0;
      gap_pending  <= 1'b0;
      list_dropped <= '0;
    end else begin
      gap_count    <= take_gap ? 32'd0 : gap_total;
      gap_pending  <= (gap_pending & !take_gap) | (queue_drop != 8'd0) | marker_drop | discard;
      list_dropped <= add_saturate(run_start ? 32'd0 : list_dropped, drops);
    end

  // Write stage
  logic        write_valid;
  logic [63:0] write_record;

  always_ff @(posedge clk)
    if (accept)
      write_record <= picked_record;

  // List FIFO
  (* ram_style = "block" *)
  logic [63:0] fifo [DEPTH];
  logic [12:0] write_pointer;
  logic [12:0] read_pointer;
  logic        read_enable;

  assign pop         = list_valid & list_ready;
  assign read_enable = (write_pointer != read_pointer) & (!list_valid | list_ready);

  always_ff @(posedge clk)
    if (write_valid)
      fifo[write_pointer[11:0]] <= write_record;

  always_ff @(posedge clk)
    if (read_enable)
      list_record <= fifo[read_pointer[11:0]];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      write_valid   <= 1'b0;
      write_pointer <= '0;
      read_pointer  <= '0;
      list_valid    <= 1'b0;
    end else begin
      write_valid   <= accept;
      write_pointer <= write_pointer + 13'(write_valid);
      read_pointer  <= read_pointer + 13'(read_enable);
      list_valid    <= read_enable | (list_valid & !list_ready);
    end

endmodule
