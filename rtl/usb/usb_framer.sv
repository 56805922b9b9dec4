// Upstream packet framing

module usb_framer (
  input  logic        clk,
  input  logic        rst,

  input  logic        data_valid,
  input  logic [31:0] data_word,
  input  logic        data_first,
  input  logic        data_break,
  output logic        data_ready,
  input  logic        data_discard_done,
  input  logic [15:0] data_discard_count,
  input  logic        writer_stopped,

  input  logic        reply_valid,
  input  logic [31:0] reply_word,
  input  logic        reply_first,
  output logic        reply_ready,
  input  logic        reply_discard_done,
  input  logic [15:0] reply_discard_count,

  input  logic        hold,
  input  logic        queue_room,
  output logic        push,
  output logic [31:0] push_word,
  output logic [3:0]  push_source,
  input  logic [3:0]  taken
);

  localparam logic [31:0] FILL          = 32'hF000_0000;
  localparam logic [31:0] STATUS_HEADER = 32'h5000_0004;
  localparam logic [13:0] FILL_RUN      = 14'd16383;

  localparam logic [2:0] USB_RESYNC       = 3'd1;
  localparam logic [2:0] UPSTREAM_DISCARD = 3'd2;
  localparam logic [2:0] TRUNCATED        = 3'd3;

  localparam int REPLY = 0;
  localparam int DATA  = 1;

  typedef enum logic [2:0] {
    RESYNC_RUN,
    IDLE,
    PACKET,
    PAD,
    STATUS
  } state_t;

  // Input queue entry: break, first, word
  typedef logic [33:0] entry_t;

  state_t      state;
  logic [13:0] count;
  logic        from_reply;
  logic [31:0] header;
  logic [1:0]  status_index;
  logic [2:0]  status_code;
  logic [31:0] status_arg1;
  logic [13:0] status_arg2;
  logic        resync_pending;
  logic        data_discard_pending;
  logic        reply_discard_pending;
  logic        writer_gone;

  logic [1:0]  offer;
  entry_t      offered [2];
  logic [1:0]  take;
  logic        take_reply;
  logic        take_data;
  logic [1:0]  held_valid;
  logic [1:0]  held_full;
  entry_t      held [2];
  logic        reply_held;
  logic        reply_held_first;
  logic        data_held;
  logic        data_held_first;
  logic        data_held_break;
  logic [1:0]  entered;
  logic [1:0]  dropped;

  logic        source_valid;
  logic [31:0] source_word;
  logic        source_first;
  logic        source_break;
  logic        cut;
  logic        header_length_short;
  logic        pick_reply;
  logic        start_packet;
  logic        send_status;
  logic        send_data_discards;
  logic        send_reply_discards;
  logic [31:0] status_word;
  logic        room;

  logic        running_before;
  logic        restart;
  logic        absorb;
  logic        report_end;
  logic [15:0] report_base;
  logic [15:0] report_owed;
  logic [16:0] report_sum;
  logic [15:0] report;

  // Words of each FIFO held in the input queues, the push register and the
  // transmit queue, the words that the last usb reset took with it, and the
  // words lost to earlier resets that no report has yet delivered. The
  // counts have no reset, so they survive the usb reset that they count,
  // and start from zero at configuration like running.
  /* verilator lint_off PROCASSINIT */
  logic             running   = 1'b0;
  logic [1:0][4:0]  in_bridge = '0;
  logic [1:0]       entered_before = '0;
  logic [1:0]       dropped_before = '0;
  logic [1:0][4:0]  lost      = '0;
  logic [1:0][15:0] owed      = '0;
  logic [1:0]       delivered = '0;
  logic [15:0]      data_discard_value  = '0;
  logic [15:0]      reply_discard_value = '0;
  /* verilator lint_on PROCASSINIT */

  // Input queues. Each FIFO hands its words to a two-entry queue whose ready
  // is a register, so the framer decides from local registers only and its
  // pop never reaches back into the FIFO. A word is written into the free
  // entry every cycle and kept only when the FIFO offered it, which keeps
  // the offer off the entry enables.
  assign offer[REPLY]   = reply_valid;
  assign offered[REPLY] = {1'b0, reply_first, reply_word};
  assign offer[DATA]    = data_valid;
  assign offered[DATA]  = {data_break, data_first, data_word};

  for (genvar source = 0; source < 2; source++) begin : intake
    (* ram_style = "logic" *)
    entry_t     entries [2];
    logic       fill_index;
    logic       head_index;
    logic [1:0] stored;
    logic       load;

    assign load = offer[source] && !stored[1];

    // Count every word that enters, a restart entry excepted
    assign entered[source] = load && !offered[source][33];

    always_ff @(posedge clk) begin
      if (!stored[1])
        entries[fill_index] <= offered[source];
    end

    always_ff @(posedge clk or posedge rst) begin
      if (rst) begin
        fill_index <= 1'b0;
        head_index <= 1'b0;
        stored     <= '0;
      end else begin
        if (load)
          fill_index <= !fill_index;
        if (take[source])
          head_index <= !head_index;
        stored <= stored + 2'(load) - 2'(take[source]);
      end
    end

    assign held_valid[source] = stored != '0;
    assign held_full[source]  = stored[1];
    assign held[source]       = entries[head_index];
  end

  assign reply_ready = !held_full[REPLY];
  assign data_ready  = !held_full[DATA];

  assign reply_held       = held_valid[REPLY];
  assign reply_held_first = held[REPLY][32];
  assign data_held        = held_valid[DATA];
  assign data_held_first  = held[DATA][32];
  assign data_held_break  = held[DATA][33];

  // Hold every pop and push while the usb side is quiesced, so that the
  // counts are still when the reset asserts
  assign room = queue_room && !hold;

  // Current source of a packet, or the head candidate between packets
  assign pick_reply   = state == IDLE ? reply_held : from_reply;
  assign source_valid = pick_reply ? reply_held : data_held;
  assign source_word  = pick_reply ? held[REPLY][31:0] : held[DATA][31:0];
  assign source_first = pick_reply ? reply_held_first : data_held_first;
  assign source_break = !pick_reply && data_held_break;

  // Cut a packet at an unexpected first word, a restart of the writer, or
  // a writer held in reset with nothing left to read
  assign cut = (source_valid && (source_first || source_break))
            || (!from_reply && !data_held && writer_gone);

  assign header_length_short = source_word[13:1] == '0;

  // Status packets go ahead of replies and data between packets. A marked
  // word starts a packet, and any other word between packets is skipped.
  assign send_status         = resync_pending || data_discard_pending || reply_discard_pending;
  assign send_data_discards  = state == IDLE && !resync_pending && data_discard_pending;
  assign send_reply_discards = state == IDLE && !resync_pending && !data_discard_pending
                             && reply_discard_pending;

  assign start_packet = state == IDLE && !send_status && source_valid && room
                     && source_first && !source_break;

  // Pop the input queues
  always_comb begin
    take_reply = 1'b0;
    take_data  = 1'b0;
    case (state)
      IDLE: begin
        if (!send_status && !hold) begin
          if (reply_held)
            take_reply = room || !reply_held_first;
          else if (data_held)
            take_data = room || !data_held_first || data_held_break;
        end
      end
      PACKET: begin
        if (!cut && room && source_valid) begin
          take_reply = from_reply;
          take_data  = !from_reply;
        end
      end
      default: ;
    endcase
  end

  assign take[REPLY] = take_reply;
  assign take[DATA]  = take_data;

  always_comb begin
    case (status_index)
      2'd0:    status_word = STATUS_HEADER;
      2'd1:    status_word = {29'd0, status_code};
      2'd2:    status_word = status_arg1;
      default: status_word = {18'd0, status_arg2};
    endcase
  end

  always_comb begin
    push      = 1'b0;
    push_word = FILL;
    case (state)
      RESYNC_RUN, PAD: push = room;
      IDLE: begin
        push      = start_packet;
        push_word = source_word;
      end
      PACKET: begin
        push      = source_valid && !cut && room;
        push_word = source_word;
      end
      STATUS: begin
        push      = room;
        push_word = status_word;
      end
      default: ;
    endcase
  end

  // Tag each pushed word with its FIFO. Between packets only a start pushes.
  assign push_source[REPLY] = push && (state == IDLE || state == PACKET) && pick_reply;
  assign push_source[DATA]  = push && (state == IDLE || state == PACKET) && !pick_reply;

  // Tag the last word of each UPSTREAM_DISCARD with the FIFO it reports
  assign report_end = state == STATUS && status_index == 2'd3 && status_code == UPSTREAM_DISCARD;
  assign push_source[2 + REPLY] = push && report_end && status_arg2[0];
  assign push_source[2 + DATA]  = push && report_end && !status_arg2[0];

  // Words skipped between packets leave without a push
  assign dropped[REPLY] = take_reply && !push_source[REPLY];
  assign dropped[DATA]  = take_data && !push_source[DATA] && !data_held_break;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state          <= RESYNC_RUN;
      count          <= FILL_RUN;
      from_reply     <= 1'b0;
      status_index   <= '0;
      status_code    <= USB_RESYNC;
      resync_pending <= 1'b1;
      data_discard_pending  <= 1'b0;
      reply_discard_pending <= 1'b0;
    end else begin
      // Hold the discard count of each reader until it has been reported
      if (data_discard_done && (data_discard_count != '0 || owed[DATA] != '0))
        data_discard_pending <= 1'b1;
      else if (send_data_discards)
        data_discard_pending <= 1'b0;
      if (reply_discard_done && (reply_discard_count != '0 || owed[REPLY] != '0))
        reply_discard_pending <= 1'b1;
      else if (send_reply_discards)
        reply_discard_pending <= 1'b0;

      case (state)
        RESYNC_RUN: begin
          if (room) begin
            count <= count - 1'b1;
            if (count == '0)
              state <= IDLE;
          end
        end

        IDLE: begin
          status_index <= '0;
          if (resync_pending) begin
            resync_pending <= 1'b0;
            status_code    <= USB_RESYNC;
            state          <= STATUS;
          end else if (send_data_discards || send_reply_discards) begin
            status_code <= UPSTREAM_DISCARD;
            state       <= STATUS;
          end else if (start_packet) begin
            from_reply <= pick_reply;
            count      <= source_word[13:0] - 1'b1;
            if (!header_length_short)
              state <= PACKET;
          end
        end

        PACKET: begin
          if (cut) begin
            status_code <= TRUNCATED;
            state       <= PAD;
          end else if (source_valid && room) begin
            count <= count - 1'b1;
            if (count == 14'd1)
              state <= IDLE;
          end
        end

        PAD: begin
          if (room) begin
            count <= count - 1'b1;
            if (count == 14'd1) begin
              status_index <= '0;
              state        <= STATUS;
            end
          end
        end

        STATUS: begin
          if (room) begin
            status_index <= status_index + 1'b1;
            if (status_index == 2'd3)
              state <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  // Take writer_stopped a cycle late, so that no FIFO register reaches the
  // framer's decisions. It stays high for as long as the core is in reset.
  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      writer_gone <= 1'b0;
    else
      writer_gone <= writer_stopped;
  end

  // Status arguments. They load in every IDLE and PACKET cycle and hold from
  // the cycle that leaves for STATUS or PAD, so their enables are decoded
  // from the state alone and never from the push decision.
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      header <= source_word;
      if (resync_pending) begin
        status_arg1 <= '0;
        status_arg2 <= '0;
      end else begin
        status_arg1 <= {16'd0, report};
        status_arg2 <= {13'd0, send_reply_discards};
      end
    end else if (state == PACKET) begin
      status_arg1 <= header;
      status_arg2 <= count;
    end
  end

  // Mark the first cycle after the reset. running_before has no reset, so
  // restart is a synchronous pulse and never changes as the reset asserts.
  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      running <= 1'b0;
    else
      running <= 1'b1;
  end

  // Count a word that entered or was skipped one cycle late, so that the
  // FIFO ports and the pop decision reach no adder. The late count is held
  // through a reset and folded into in_bridge in the first cycle after it,
  // because the usb clock can stop, and the reset assert, between a pop and
  // its count.
  always_ff @(posedge clk) begin
    if (!rst) begin
      entered_before <= entered;
      dropped_before <= dropped;
    end
  end

  always_ff @(posedge clk) begin
    running_before <= running;
    absorb         <= restart;
  end

  assign restart = running && !running_before;

  // Copy each reader's discard count while the usb side runs. The copy
  // keeps the count from before a reset through the reset, so that a count
  // not yet reported can be carried over.
  always_ff @(posedge clk) begin
    if (running) begin
      data_discard_value  <= data_discard_count;
      reply_discard_value <= reply_discard_count;
    end
  end

  // Count the words inside the bridge, and move them to the lost count in
  // the first cycle after a usb reset. The reset only stops the count.
  // When it asserts on a running clock, the quiesce has held every word in
  // place for a cycle or more, so the enable never changes a count near an
  // edge, and on a stopped clock no edge comes.
  //
  // A count is owed until the host takes the last word of the report that
  // carries it. At a reset, the reader's count of the reset before, unless
  // delivered, and then the lost count are added to what is owed, one per
  // cycle through one adder. A reader reports four cycles after its reset
  // at the earliest, after both have been added.
`ifdef BRIDGE_UNCOUNTED_LOSS
  // Forget the words inside the bridge and every count not yet reported at
  // a reset, as the bridge of release 1.1 did, so that the tests can be
  // seen to fail
  localparam bit CARRY = 1'b0;
`else
  localparam bit CARRY = 1'b1;
`endif

  for (genvar source = 0; source < 2; source++) begin : account
    logic [15:0] reader;
    logic [15:0] addend;
    logic [15:0] base;
    logic [16:0] total;

    assign reader = source == DATA ? data_discard_value : reply_discard_value;
    assign addend = restart ? (delivered[source] || !CARRY ? 16'd0 : reader) : 16'(lost[source]);
    assign base   = restart && !CARRY ? 16'd0 : owed[source];
    assign total  = 17'(base) + 17'(addend);

    always_ff @(posedge clk) begin
      if (!rst)
        in_bridge[source] <= (restart ? 5'd0 : in_bridge[source]) + 5'(entered_before[source])
                           - 5'(dropped_before[source]) - 5'(taken[source]);
    end

    always_ff @(posedge clk) begin
      if (running) begin
        if (restart)
          lost[source] <= CARRY ? in_bridge[source] : 5'd0;

        if (restart || absorb)
          owed[source] <= total[16] ? 16'hFFFF : total[15:0];
        else if (taken[2 + source])
          owed[source] <= '0;

        if (restart)
          delivered[source] <= 1'b0;
        else if (taken[2 + source])
          delivered[source] <= 1'b1;
      end
    end
  end

  // Add the owed words to the reader's own discard count, one report at a
  // time
  assign report_base = send_data_discards ? data_discard_value : reply_discard_value;
  assign report_owed = send_data_discards ? owed[DATA] : owed[REPLY];
  assign report_sum  = 17'(report_base) + 17'(report_owed);
  assign report      = report_sum[16] ? 16'hFFFF : report_sum[15:0];

endmodule
