// USB FIFO bridge port

module usb_bridge #(
  parameter int BURST_LIMIT = 255,
  parameter int ACTIVE_BITS = 20
) (
  input  logic        clk,
  input  logic        bridge_clk,
  // The framer's word count also takes rst as an enable
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        quiesce,
  output logic        quiesced,

  input  logic [31:0] usb_data_in,
  output logic [31:0] usb_data_out,
  input  logic [3:0]  usb_be_in,
  output logic        usb_drive,
  input  logic        usb_txe_n,
  input  logic        usb_rxf_n,
  output logic        usb_wr_n,
  output logic        usb_rd_n,
  output logic        usb_oe_n,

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

  output logic        command_valid,
  output logic [31:0] command_word,
  output logic        command_first,
  output logic        command_last,
  input  logic        command_ready,
  input  logic        command_almost_full,

  output logic        active
);

  typedef enum logic [2:0] {
    WRITE,
    RELEASE,
    OPEN,
    READ,
    TURN,
    TURN_WAIT
  } bus_t;

  // Pin registers, placed in the I/O cells. The data registers have neither
  // reset nor enable because an I/O cell shares both between its registers,
  // and the strobe registers drive nothing but their pins. Out-of-context
  // runs have no I/O cells and define BRIDGE_FABRIC_PINS.
  //
  // Keep the bus enable in the fabric. Synthesis merges per-pin copies into
  // one register, which no I/O cell can take, and the turnaround leaves the
  // enable a whole idle cycle in each direction.
`ifdef BRIDGE_FABRIC_PINS
  `define BRIDGE_PIN
`else
  `define BRIDGE_PIN (* syn_useioff *)
`endif
  `BRIDGE_PIN logic [31:0] data_in_q;
  `BRIDGE_PIN logic [3:0]  be_in_q;
  `BRIDGE_PIN logic        txe_n_q;
  `BRIDGE_PIN logic        rxf_n_q;
  `BRIDGE_PIN logic [31:0] data_out_q;
  `BRIDGE_PIN logic        wr_n_q;
  `BRIDGE_PIN logic        rd_n_q;
  `BRIDGE_PIN logic        oe_n_q;
`undef BRIDGE_PIN

  bus_t        bus;
  logic [7:0]  burst;
  logic        burst_done;
  logic        drive;
  logic        presented;
  logic        wrote;
  logic        read_strobe;
  logic        reading;
  logic        rd_n_next;
  logic        accepted;
  logic        rejected;
  logic        checked;
  logic        txe_n_checked;
  logic        read_checked;
  logic [31:0] word_checked;
  logic [3:0]  be_checked;
  logic        present;
  logic        pending;
  logic [4:0]  send_from;
  logic        want_read;
  logic        keep_reading;
  logic        leave_write;
  logic        drive_next;
  logic        got_word;
  logic        holding;

  logic [31:0] queue [16];
  logic [4:0]  push_ptr;
  logic [4:0]  send_ptr;
  logic [4:0]  ack_ptr;
  logic [4:0]  queue_level;
  logic [4:0]  queue_level_next;
  logic        queue_full;
  logic        queue_last;
  logic        queue_room;
  logic        push;
  logic [31:0] push_word;
  logic        pushed;
  logic [31:0] pushed_word;
  logic [3:0]  push_source;
  logic [3:0]  pushed_source;
  logic [3:0]  queue_source [16];
  logic [3:0]  sent_source;
  logic [3:0]  wrote_source;
  logic [3:0]  checked_source;
  logic [3:0]  taken;

  // Start the presence check from configuration, since it runs in reset
  /* verilator lint_off PROCASSINIT */
  logic        edge_toggle = 1'b0;
  logic        toggle_seen = 1'b0;
  logic        toggle_last = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic        edge_given;
  logic [2:0]  hold_age;

  logic [ACTIVE_BITS-1:0] active_count;

  // Pins
  always_ff @(posedge clk) begin
    data_in_q  <= usb_data_in;
    be_in_q    <= usb_be_in;
    txe_n_q    <= usb_txe_n;
    rxf_n_q    <= usb_rxf_n;
    data_out_q <= queue[send_from[3:0]];
  end

  // Bridge clock presence. The PLL keeps giving clk edges for a while after
  // the bridge stops its clock, and TXE_N and RXF_N keep their last levels,
  // so a strobe at such an edge would look like a transfer. A register on
  // the bridge clock itself toggles at each edge the bridge gives. bridge_clk
  // comes from the pin over a primary clock and lags clk, which the PLL
  // deskews to the pin, by less than a cycle, so the toggle of edge n is
  // captured at clk edge n + 1 by a timed crossing and edge_given tells in
  // cycle n + 1 whether the bridge gave edge n.
  always_ff @(posedge bridge_clk)
    edge_toggle <= !edge_toggle;

  always_ff @(posedge clk) begin
    toggle_seen <= edge_toggle;
    toggle_last <= toggle_seen;
  end

  assign edge_given = toggle_seen != toggle_last;

  // Take the quiesce into a local register before it stops the bus and the
  // framer
  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      holding <= 1'b0;
    else
      holding <= quiesce;
  end

  // Acknowledge the quiesce once the last transfer driven before it has been
  // decided, four cycles after the quiesce rises
  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      hold_age <= '0;
    else
      hold_age <= {hold_age[1:0], holding};
  end

  assign quiesced = hold_age[2];

  assign usb_data_out = data_out_q;
  assign usb_drive    = drive;
  assign usb_wr_n     = wr_n_q;
  assign usb_rd_n     = rd_n_q;
  assign usb_oe_n     = oe_n_q;

  // Transmit queue. A word leaves the queue only when the bridge is seen to
  // have taken it, three cycles after it was driven, so a word refused by
  // TXE_N or driven at an edge the bridge did not give is sent again from
  // the oldest word not yet taken. A refusal is decided in the cycle in which
  // TXE_N can already be back low, so that cycle drives the oldest word not
  // taken at once instead of waiting for the rewound pointer.
  //
  // Register the framer's push before it reaches the queue, the pointers or
  // any other enable, so that a queue placed far from the framer costs one
  // route from a register. The room test counts the registered word as
  // already held, and reads only registers.
  always_ff @(posedge clk) begin
    pushed_word   <= push_word;
    pushed_source <= push_source;
    if (pushed) begin
      queue[push_ptr[3:0]]        <= pushed_word;
      queue_source[push_ptr[3:0]] <= pushed_source;
    end
  end

  // Follow the tag of each driven word (its FIFO, or the end of a discard
  // report) to the edge that takes it
  always_ff @(posedge clk) begin
    sent_source    <= queue_source[send_from[3:0]];
    wrote_source   <= sent_source;
    checked_source <= wrote_source;
  end

  assign taken = accepted ? checked_source : 4'b0000;

  assign queue_level_next = queue_level + 5'(pushed) - 5'(accepted);
  assign queue_room       = !queue_full && !(queue_last && pushed);

  // Decide each transfer a cycle after its edge, once edge_given shows
  // whether the bridge gave that edge
  always_ff @(posedge clk) begin
    txe_n_checked <= txe_n_q;
    word_checked  <= data_in_q;
    be_checked    <= be_in_q;
  end

  assign accepted = checked && !txe_n_checked && edge_given;
  assign rejected = checked && (txe_n_checked || !edge_given);
  assign send_from = rejected ? ack_ptr : send_ptr;
  assign pending  = send_ptr != push_ptr || rejected;

  // Bus direction
  assign burst_done   = burst == 8'(BURST_LIMIT);
  assign want_read    = !rxf_n_q && !command_almost_full;
  assign leave_write  = want_read && (!pending || txe_n_q || burst_done);
  assign keep_reading = want_read && !(burst_done && pending && !txe_n_q);
  assign present      = bus == WRITE && !leave_write && !txe_n_q && pending && !holding && edge_given;
  assign drive_next   = (bus == WRITE && !leave_write) || bus == TURN_WAIT;
  assign rd_n_next    = (bus == OPEN || bus == READ) ? !keep_reading : 1'b1;
  assign got_word     = read_checked && edge_given;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      bus         <= WRITE;
      burst       <= '0;
      drive       <= 1'b0;
      wr_n_q      <= 1'b1;
      rd_n_q      <= 1'b1;
      oe_n_q      <= 1'b1;
      presented   <= 1'b0;
      wrote       <= 1'b0;
      checked     <= 1'b0;
      read_strobe <= 1'b0;
      reading     <= 1'b0;
      read_checked <= 1'b0;
      push_ptr    <= '0;
      send_ptr    <= '0;
      ack_ptr     <= '0;
      pushed      <= 1'b0;
      queue_level <= '0;
      queue_full  <= 1'b0;
      queue_last  <= 1'b0;
    end else begin
      drive       <= drive_next;
      wr_n_q      <= !present;
      presented   <= present;
      wrote       <= presented;
      checked     <= wrote;
      rd_n_q      <= rd_n_next || !edge_given || holding;
      read_strobe <= !rd_n_next && edge_given && !holding;
      reading     <= read_strobe;
      read_checked <= reading && !rxf_n_q;

      pushed      <= push;
      queue_level <= queue_level_next;
      queue_full  <= queue_level_next == 5'd16;
      queue_last  <= queue_level_next == 5'd15;

      if (pushed)
        push_ptr <= push_ptr + 1'b1;
      if (accepted)
        ack_ptr <= ack_ptr + 1'b1;
      if (rejected || present)
        send_ptr <= send_from + 5'(present);

      if (!burst_done)
        burst <= burst + 1'b1;

      case (bus)
        WRITE: begin
          if (leave_write) begin
            burst <= '0;
            bus   <= RELEASE;
          end
        end
        RELEASE: begin
          oe_n_q <= 1'b0;
          bus    <= OPEN;
        end
        OPEN, READ: begin
          if (!keep_reading) begin
            oe_n_q <= 1'b1;
            burst  <= '0;
            bus    <= TURN;
          end else begin
            bus <= READ;
          end
        end
        TURN:      bus <= TURN_WAIT;
        TURN_WAIT: bus <= WRITE;
        default: bus <= WRITE;
      endcase
    end
  end

  // Activity light
  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      active_count <= '0;
    else if (accepted || got_word)
      active_count <= '1;
    else if (active_count != '0)
      active_count <= active_count - 1'b1;
  end

  assign active = active_count != '0;

  usb_framer framer (
    .clk                (clk),
    .rst                (rst),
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
    .hold               (holding),
    .queue_room         (queue_room),
    .push               (push),
    .push_word          (push_word),
    .push_source        (push_source),
    .taken              (taken)
  );

  usb_receiver receiver (
    .clk          (clk),
    .rst          (rst),
    .word_valid   (got_word),
    .word         (word_checked),
    .byte_enable  (be_checked),
    .command_valid(command_valid),
    .command_word (command_word),
    .command_first(command_first),
    .command_last (command_last),
    .command_ready(command_ready)
  );

endmodule
