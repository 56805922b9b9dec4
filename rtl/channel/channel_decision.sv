// Decision queue, capture queues and filter selection

module channel_decision (
  input  logic             clk,
  input  logic             rst,
  input  logic             start,
  input  logic [3:0][9:0]  pre,
  input  logic [3:0][8:0]  post,
  input  logic [3:0][8:0]  cap,
  input  logic [9:0]       decision_delay,
  input  logic             record_valid,
  input  logic [10:0]      record_time,
  input  logic [47:0]      record_stamp,
  input  logic [3:0]       record_tag,
  input  logic [1:0]       record_sync,
  input  logic             record_no_cf,
  input  logic [3:0]       record_over,
  input  logic             run_ahead,        // stage D3
  input  logic             run,              // stage D4 from here on
  input  logic             inh,
  input  logic             trigger,
  input  logic             pile_valid,
  input  logic             pile_up,
  output logic [3:0]       capture,
  output logic [3:0][4:0]  capture_index,
  input  logic [3:0]       amplitude_valid,
  input  logic [3:0][4:0]  amplitude_index,
  input  logic [3:0][22:0] amplitude,
  input  logic [3:0][17:0] gain,
  input  logic [3:0][15:0] offset,
  output logic             event_valid,
  output logic             event_accept,
  output logic [1:0]       event_filter,
  output logic [15:0]      event_energy,
  output logic [47:0]      event_time,
  output logic [3:0]       event_pixel_tag,
  output logic [1:0]       event_sync_gen,
  output logic             event_no_cf,
  output logic             reject_pileup,
  output logic             reject_inhibit,
  output logic             reject_overrange,
  output logic             reject_queue
);

  localparam int RECORD_DEPTH = 64;
  localparam int EVENT_DEPTH  = 64;
  localparam int CAPTURE_DEPTH = 32;

  // Sample index of the current and the next cycle
  logic [10:0] now, now_next;

  assign now_next = run ? now + 11'd1 : now;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      now <= '0;
    else if (!run)
      now <= '0;
    else
      now <= now_next;

  // Sample index whose event is decided in the next cycle
  logic [10:0] decide_mark, decide_next;

  assign decide_next = now_next - {1'b0, decision_delay};

  always_ff @(posedge clk)
    decide_mark <= decide_next;

  // Records in flight from the fast channel. The times wait in a short FIFO for the
  // slow path, and the rest waits in block RAM, by record number, for the decision.
  // At most about 300 records are younger than the oldest undecided event, because
  // events are at least two samples apart, so 512 numbers never wrap onto one in use.
  typedef struct packed {
    logic [47:0] stamp;
    logic [3:0]  tag;
    logic [1:0]  sync;
    logic        no_cf;
    logic [3:0]  over;
  } payload_t;

  logic [10:0] record_head;
  logic [8:0]  record_write, record_read;
  logic [6:0]  record_count;
  logic        entering;

  channel_lutram #(.WIDTH(11), .DEPTH(RECORD_DEPTH)) record_fifo (
    .clk          (clk),
    .write_enable (record_valid),
    .write_address(record_write[5:0]),
    .write_data   (record_time),
    .read_address (record_read[5:0]),
    .read_data    (record_head)
  );

  payload_t   payload_head;
  logic [8:0] payload_address;

  channel_blockram #(.WIDTH($bits(payload_t)), .DEPTH(512), .BYPASS(1'b0)) payload_ram (
    .clk          (clk),
    .write_enable (record_valid),
    .write_address(record_write),
    .write_data   ({record_stamp, record_tag, record_sync, record_no_cf, record_over}),
    .read_address (payload_address),
    .read_data    (payload_head)
  );

  // Compare one cycle ahead. Events are at least two samples apart, so the head
  // that is popped in this cycle can never match in the next one.
  always_ff @(posedge clk or posedge rst)
    if (rst)
      entering <= 1'b0;
    else if (!run)
      entering <= 1'b0;
    else
      entering <= run_ahead && !entering && record_count != 7'd0 && record_head == now_next;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      record_write <= '0;
      record_read  <= '0;
      record_count <= '0;
    end else if (start) begin
      record_write <= '0;
      record_read  <= '0;
      record_count <= '0;
    end else begin
      if (record_valid)
        record_write <= record_write + 9'd1;
      if (entering)
        record_read <= record_read + 9'd1;
      record_count <= record_count + 7'(record_valid) - 7'(entering);
    end

  // Distance to the previous event and to the last inhibit
  logic       have_previous;
  logic [9:0] since_previous;
  logic [9:0] since_inhibit, since_inhibit_now;
  logic [3:0] previous_clear, inhibit_before;

  assign since_inhibit_now = inh ? 10'd0 : (since_inhibit == 10'h3FF ? since_inhibit : since_inhibit + 10'd1);

  always_comb
    for (int k = 0; k < 4; k++) begin
      previous_clear[k] = !have_previous || since_previous >= pre[k];
      inhibit_before[k] = since_inhibit_now < pre[k];
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      have_previous  <= 1'b0;
      since_previous <= '0;
      since_inhibit  <= '0;
    end else if (!run) begin
      have_previous  <= 1'b0;
      since_previous <= '0;
      since_inhibit  <= '0;
    end else if (run) begin
      since_inhibit <= since_inhibit_now;
      if (entering) begin
        have_previous  <= 1'b1;
        since_previous <= 10'd1;
      end else if (since_previous != 10'h3FF)
        since_previous <= since_previous + 10'd1;
    end

  // Decision queue
  typedef struct packed {
    logic [10:0] time_cf;
    logic [6:0]  group;
    logic [3:0]  previous_clear;
    logic [3:0]  inhibit_before;
    logic [8:0]  record;
  } entry_t;

  entry_t     entry_in, entry_head;
  logic [5:0] queue_write, queue_read, queue_read_next;
  logic [6:0] queue_count;
  logic       queued, deciding;
  logic [6:0] group, entry_group;
  logic       group_open, group_close;

  assign queued      = entering && queue_count != 7'(EVENT_DEPTH);
  assign group_close = run && inh && group_open;
  assign entry_group = group_close ? group + 7'd1 : group;

  assign entry_in        = {record_head, entry_group, previous_clear, inhibit_before, record_read};
  assign queue_read_next = run ? queue_read + 6'(deciding) : 6'd0;

  channel_blockram #(.WIDTH($bits(entry_t)), .DEPTH(EVENT_DEPTH)) event_queue (
    .clk          (clk),
    .write_enable (queued),
    .write_address(queue_write),
    .write_data   (entry_in),
    .read_address (queue_read_next),
    .read_data    (entry_head)
  );

  logic [10:0] head_time_next;
  logic        deciding_next;

  assign head_time_next = (queue_count == 7'd0) ? record_head : entry_head.time_cf;
  assign deciding_next  = run_ahead && !deciding && (queue_count != 7'd0 || queued) &&
                          head_time_next == decide_mark + 11'(run);

  always_ff @(posedge clk or posedge rst)
    if (rst)
      deciding <= 1'b0;
    else if (!run)
      deciding <= 1'b0;
    else
      deciding <= deciding_next;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      queue_write <= '0;
      queue_read  <= '0;
      queue_count <= '0;
    end else if (!run) begin
      queue_write <= '0;
      queue_read  <= '0;
      queue_count <= '0;
    end else begin
      if (queued)
        queue_write <= queue_write + 6'd1;
      queue_read  <= queue_read_next;
      queue_count <= queue_count + 7'(queued) - 7'(deciding);
    end

  // First inhibit after each group of events
  logic [10:0] first_inhibit;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      group      <= '0;
      group_open <= 1'b0;
    end else if (!run) begin
      group      <= '0;
      group_open <= 1'b0;
    end else begin
      if (group_close)
        group <= group + 7'd1;
      if (queued)
        group_open <= 1'b1;
      else if (group_close)
        group_open <= 1'b0;
    end

  logic [5:0] first_inhibit_address;

  channel_lutram #(.WIDTH(11), .DEPTH(EVENT_DEPTH)) inhibit_table (
    .clk          (clk),
    .write_enable (group_close),
    .write_address(group[5:0]),
    .write_data   (now),
    .read_address (first_inhibit_address),
    .read_data    (first_inhibit)
  );

  // Pile-up of the latest and the previous trigger
  logic current_pile, previous_pile, extra_trigger;
  logic current_now, previous_now;

  assign current_now  = pile_valid ? pile_up : current_pile;
  assign previous_now = trigger ? current_now : previous_pile;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      current_pile  <= 1'b0;
      previous_pile <= 1'b0;
      extra_trigger <= 1'b0;
    end else if (!run) begin
      current_pile  <= 1'b0;
      previous_pile <= 1'b0;
      extra_trigger <= 1'b0;
    end else if (run) begin
      if (trigger) begin
        previous_pile <= current_now;
        current_pile  <= 1'b0;
      end else if (pile_valid)
        current_pile <= pile_up;
      if (entering)
        extra_trigger <= 1'b0;
      else if (trigger)
        extra_trigger <= 1'b1;
    end

  // Next-neighbor distance and pile-up, written when the next event arrives
  logic       last_queued;
  logic [5:0] last_slot;
  logic [10:0] late_head;

  channel_lutram #(.WIDTH(11), .DEPTH(EVENT_DEPTH)) late_table (
    .clk          (clk),
    .write_enable (entering && last_queued),
    .write_address(last_slot),
    .write_data   ({since_previous, previous_now}),
    .read_address (queue_read),
    .read_data    (late_head)
  );

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      last_queued <= 1'b0;
      last_slot   <= '0;
    end else if (!run) begin
      last_queued <= 1'b0;
      last_slot   <= '0;
    end else if (entering) begin
      last_queued <= queued;
      last_slot   <= queue_write;
    end

  // Pending captures and captured values per filter
  logic [3:0]       taken;
  logic [3:0][4:0]  taken_index;

  for (genvar k = 0; k < 4; k++) begin : g_filter
    logic [10:0] pending_head, pending_data;
    logic [5:0]  pending_write, pending_read;
    logic [6:0]  pending_count;
    logic        pending_push, pending_strobe, entry_strobe, strobe, success;
    logic [10:0] tag_head, tag_data;
    logic [4:0]  tag_write, tag_read;
    logic [5:0]  tag_count;
    logic        tag_pop;

    logic [10:0] pending_next, tag_next, capture_mark;
    logic        strobe_next, pop_next;

    // Sample index whose capture is taken in the next cycle
    always_ff @(posedge clk)
      capture_mark <= now_next - {2'b0, cap[k]};

    assign pending_push   = queued && previous_clear[k] && cap[k] != 9'd0;
    assign entry_strobe   = queued && previous_clear[k] && cap[k] == 9'd0;
    assign strobe         = pending_strobe || entry_strobe;
    assign success        = strobe && tag_count != 6'(CAPTURE_DEPTH);
    assign pending_data   = record_head;
    assign tag_data       = entry_strobe ? record_head : pending_head;

    // Compare the queue heads one cycle ahead
    assign pending_next = (pending_count == 7'd0) ? record_head : pending_head;
    assign strobe_next  = run_ahead && !pending_strobe && (pending_count != 7'd0 || pending_push) &&
                          pending_next == capture_mark + 11'(run);
    assign tag_next     = (tag_count == 6'd0) ? tag_data : tag_head;
    assign pop_next     = deciding_next && (tag_count != 6'd0 || success) && tag_next == head_time_next;

    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        pending_strobe <= 1'b0;
        tag_pop        <= 1'b0;
      end else if (!run) begin
        pending_strobe <= 1'b0;
        tag_pop        <= 1'b0;
      end else begin
        pending_strobe <= strobe_next;
        tag_pop        <= pop_next;
      end

    channel_lutram #(.WIDTH(11), .DEPTH(EVENT_DEPTH)) pending_fifo (
      .clk          (clk),
      .write_enable (pending_push),
      .write_address(pending_write),
      .write_data   (pending_data),
      .read_address (pending_read),
      .read_data    (pending_head)
    );

    channel_lutram #(.WIDTH(11), .DEPTH(CAPTURE_DEPTH)) tag_fifo (
      .clk          (clk),
      .write_enable (success),
      .write_address(tag_write),
      .write_data   (tag_data),
      .read_address (tag_read),
      .read_data    (tag_head)
    );

    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        pending_write <= '0;
        pending_read  <= '0;
        pending_count <= '0;
        tag_write     <= '0;
        tag_read      <= '0;
        tag_count     <= '0;
      end else if (!run) begin
        pending_write <= '0;
        pending_read  <= '0;
        pending_count <= '0;
        tag_write     <= '0;
        tag_read      <= '0;
        tag_count     <= '0;
      end else begin
        if (pending_push)
          pending_write <= pending_write + 6'd1;
        if (pending_strobe)
          pending_read <= pending_read + 6'd1;
        pending_count <= pending_count + 7'(pending_push) - 7'(pending_strobe);
        if (success)
          tag_write <= tag_write + 5'd1;
        if (tag_pop)
          tag_read <= tag_read + 5'd1;
        tag_count <= tag_count + 6'(success) - 6'(tag_pop);
      end

    assign capture[k]       = success;
    assign capture_index[k] = tag_write;
    assign taken[k]         = tag_pop;
    assign taken_index[k]   = tag_read;
  end

  // Register the decided event
  logic        valid_1;
  entry_t      entry_1;
  logic        next_absent_1, piled_1, closed_1;
  logic [9:0]  next_distance_1;
  logic [3:0]  taken_1;
  logic [3:0][4:0] index_1;
  logic        head_is_last;

  assign head_is_last = last_queued && last_slot == queue_read;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      valid_1 <= 1'b0;
    else
      valid_1 <= deciding;

  always_ff @(posedge clk) begin
    entry_1 <= entry_head;
    taken_1 <= taken;
    index_1 <= taken_index;
    closed_1 <= group != entry_head.group;
    if (head_is_last) begin
      next_absent_1   <= 1'b1;
      next_distance_1 <= '0;
      piled_1         <= (extra_trigger || trigger) ? previous_now : current_now;
    end else begin
      next_absent_1   <= 1'b0;
      next_distance_1 <= late_head[10:1];
      piled_1         <= late_head[0];
    end
  end

  // Look up the first inhibit after the event
  assign first_inhibit_address = entry_1.group[5:0];

  logic        valid_2;
  logic [54:0] payload_2;
  logic [3:0]  over_2, previous_clear_2, inhibit_before_2;

  assign payload_address = entry_1.record;
  assign payload_2       = {payload_head.stamp, payload_head.tag, payload_head.sync, payload_head.no_cf};
  assign over_2          = payload_head.over;
  logic        next_absent_2, piled_2, closed_2;
  logic [9:0]  next_distance_2;
  logic [10:0] inhibit_distance_2;
  logic [3:0]  taken_2;
  logic [3:0][4:0] index_2;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      valid_2 <= 1'b0;
    else
      valid_2 <= valid_1;

  always_ff @(posedge clk) begin
    previous_clear_2   <= entry_1.previous_clear;
    inhibit_before_2   <= entry_1.inhibit_before;
    next_absent_2      <= next_absent_1;
    next_distance_2    <= next_distance_1;
    piled_2            <= piled_1;
    closed_2           <= closed_1;
    inhibit_distance_2 <= first_inhibit - entry_1.time_cf;
    taken_2            <= taken_1;
    index_2            <= index_1;
  end

  // Decide eligibility per filter
  logic [3:0] eligible_2, inhibit_window_2;
  logic [3:0] eligible_3;
  logic       inhibit_3, over_3, valid_3;
  logic [54:0] payload_3;
  logic [3:0][4:0] index_3;

  always_comb
    for (int k = 0; k < 4; k++) begin
      inhibit_window_2[k] = inhibit_before_2[k] ||
                            (closed_2 && inhibit_distance_2 <= {2'b0, post[k]});
      eligible_2[k] = !piled_2 && previous_clear_2[k] && !over_2[k] && taken_2[k] &&
                      !inhibit_window_2[k] &&
                      (next_absent_2 || next_distance_2 > {1'b0, post[k]});
    end

  always_ff @(posedge clk or posedge rst)
    if (rst)
      valid_3 <= 1'b0;
    else
      valid_3 <= valid_2;

  always_ff @(posedge clk) begin
    eligible_3 <= eligible_2;
    inhibit_3  <= inhibit_window_2[0];
    over_3     <= over_2[0];
    payload_3  <= payload_2;
    index_3    <= index_2;
  end

  // Keep the longest eligible filter. The amplitude of a capture is written at most
  // three cycles after the decision, so one stage of waiting is enough.
  logic        valid_4, accept_4, inhibit_4, over_4;
  logic [1:0]  filter_3, filter_4;
  logic [4:0]  slot_4;
  logic [54:0] payload_4;

  always_comb
    if (eligible_3[3])
      filter_3 = 2'd3;
    else if (eligible_3[2])
      filter_3 = 2'd2;
    else if (eligible_3[1])
      filter_3 = 2'd1;
    else
      filter_3 = 2'd0;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      valid_4 <= 1'b0;
    else
      valid_4 <= valid_3;

  always_ff @(posedge clk) begin
    accept_4  <= |eligible_3;
    inhibit_4 <= inhibit_3;
    over_4    <= over_3;
    filter_4  <= filter_3;
    slot_4    <= index_3[filter_3];
    payload_4 <= payload_3;
  end

  // Read the captured amplitude
  logic [3:0][22:0] stored;

  for (genvar k = 0; k < 4; k++) begin : g_amplitude
    channel_lutram #(.WIDTH(23), .DEPTH(CAPTURE_DEPTH)) amplitude_ram (
      .clk          (clk),
      .write_enable (amplitude_valid[k]),
      .write_address(amplitude_index[k]),
      .write_data   (amplitude[k]),
      .read_address (slot_4),
      .read_data    (stored[k])
    );
  end

  // Calibrate the selected filter
  logic [8:5]         valid_pipe, accept_pipe, inhibit_pipe, over_pipe;
  logic [8:5][1:0]    filter_pipe;
  logic [8:5][54:0]   payload_pipe;
  logic signed [22:0] amplitude_5;
  logic [17:0]        gain_5;
  logic signed [15:0] offset_5, offset_6, offset_7;
  logic signed [40:0] product_6, product_7;
  logic signed [25:0] scaled_8, rounded_product;

  assign rounded_product = 26'((product_7 + 41'sd32768) >>> 16);

  always_ff @(posedge clk) begin
    amplitude_5 <= stored[filter_4];
    gain_5      <= gain[filter_4];
    offset_5    <= offset[filter_4];
    product_6   <= 41'(amplitude_5 * $signed({1'b0, gain_5}));
    offset_6    <= offset_5;
    product_7   <= product_6;
    offset_7    <= offset_6;
    scaled_8    <= rounded_product + 26'(offset_7);
  end

  always_ff @(posedge clk or posedge rst)
    if (rst)
      valid_pipe <= '0;
    else
      valid_pipe <= {valid_pipe[7:5], valid_4};

  always_ff @(posedge clk) begin
    accept_pipe  <= {accept_pipe[7:5], accept_4};
    inhibit_pipe <= {inhibit_pipe[7:5], inhibit_4};
    over_pipe    <= {over_pipe[7:5], over_4};
    filter_pipe  <= {filter_pipe[7:5], filter_4};
    payload_pipe <= {payload_pipe[7:5], payload_4};
  end

  // Register the decision
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      event_valid      <= 1'b0;
      reject_pileup    <= 1'b0;
      reject_inhibit   <= 1'b0;
      reject_overrange <= 1'b0;
      reject_queue     <= 1'b0;
    end else begin
      event_valid      <= valid_pipe[8];
      reject_overrange <= valid_pipe[8] && !accept_pipe[8] && over_pipe[8];
      reject_inhibit   <= valid_pipe[8] && !accept_pipe[8] && !over_pipe[8] && inhibit_pipe[8];
      reject_pileup    <= valid_pipe[8] && !accept_pipe[8] && !over_pipe[8] && !inhibit_pipe[8];
      reject_queue     <= entering && !queued;
    end

  always_ff @(posedge clk) begin
    event_accept <= accept_pipe[8];
    event_filter <= accept_pipe[8] ? filter_pipe[8] : 2'd0;
    if (!accept_pipe[8] || scaled_8 < 0)
      event_energy <= '0;
    else if (scaled_8 > 26'sd65535)
      event_energy <= 16'hFFFF;
    else
      event_energy <= scaled_8[15:0];
    {event_time, event_pixel_tag, event_sync_gen, event_no_cf} <= payload_pipe[8];
  end

`ifndef SYNTHESIS
  // Check that every record arrives before its constant-fraction time
  always @(posedge clk)
    if (run && record_count != 7'd0 && record_head != now &&
        11'(now - record_head) < 11'd1024)
      $error("channel_decision: record for t=%0d missed at n=%0d", record_head, now);

  always @(posedge clk)
    if (record_valid && record_count == 7'(RECORD_DEPTH))
      $error("channel_decision: record FIFO overflow");
`endif

endmodule
