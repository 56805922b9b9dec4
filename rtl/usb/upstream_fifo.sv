// Upstream FIFO, core to usb

module upstream_fifo #(
  parameter int ADDR_BITS = 9
) (
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        core_quiesce,
  input  logic [63:0] up_data,
  input  logic [1:0]  up_first,
  input  logic        up_valid,
  output logic        up_ready,

  input  logic        usb_clk,
  input  logic        usb_rst,
  input  logic        usb_quiesce,
  output logic        usb_valid,
  output logic [31:0] usb_word,
  output logic        usb_first,
  output logic        usb_break,
  input  logic        usb_ready,
  output logic        usb_discard_done,
  output logic [15:0] usb_discard_count,
  output logic        writer_stopped,

  input  logic        both_reset
);

  localparam int DEPTH = 1 << ADDR_BITS;

  typedef logic [ADDR_BITS:0] pointer_t;

  // Each entry holds two bridge words with their first-word marks. Bit 33
  // marks the restart entry that the write side stores after its reset.
  logic [66:0] memory [DEPTH];

  logic        write_both_rst;
  logic        write_any_rst;
  pointer_t    write_ptr;
  pointer_t    write_gray;
  pointer_t    read_ptr_seen;
  pointer_t    used;
  logic        space;
  logic        restart_pending;
  logic        restart_store;
  logic        store;
  logic [66:0] entry;

  logic        read_both_rst;
  logic        read_any_rst;
  pointer_t    read_ptr;
  pointer_t    read_gray;
  logic        read_half;
  pointer_t    write_ptr_seen;
  pointer_t    fetch_ptr;
  logic        read_reload;
  logic        resume;
  logic        have_entry;
  logic        fetch;
  logic        move;
  logic        pop;
  logic        discarding;
  logic [66:0] fetched;
  logic        fetched_valid;
  logic [66:0] held;
  logic        held_valid;
  logic        held_half;
  logic        held_last;
  logic        finished;
  logic        writer_reset_meta;
  logic        writer_reset_sync;
  logic [2:0]  stop_count;

  // Write side

  fifo_reset_sync write_both_sync (
    .clk        (core_clk),
    .async_reset(both_reset),
    .reset      (write_both_rst)
  );

  assign write_any_rst = core_rst | write_both_rst;

  pointer_sync #(.WIDTH(ADDR_BITS + 1)) read_pointer_sync (
    .clk   (core_clk),
    .rst   (write_both_rst),
    .gray  (read_gray),
    .binary(read_ptr_seen)
  );

  assign used          = write_ptr - read_ptr_seen;
  assign space         = !used[ADDR_BITS];
  assign up_ready      = !restart_pending && !core_quiesce && space;
  assign restart_store = restart_pending && !core_quiesce && space;
  assign store         = (up_valid && up_ready) || restart_store;

  assign entry = restart_pending
               ? {33'd0, 1'b1, 33'd0}
               : {up_first[1], up_data[63:32], 1'b0, up_first[0], up_data[31:0]};

  always_ff @(posedge core_clk) begin
    if (store)
      memory[write_ptr[ADDR_BITS-1:0]] <= entry;
  end

  always_ff @(posedge core_clk or posedge write_any_rst) begin
    if (write_any_rst)
      restart_pending <= 1'b1;
    else if (restart_store)
      restart_pending <= 1'b0;
  end

  always_ff @(posedge core_clk or posedge write_both_rst) begin
    if (write_both_rst) begin
      write_ptr  <= '0;
      write_gray <= '0;
    end else if (store) begin
      write_ptr  <= write_ptr + 1'b1;
      write_gray <= (write_ptr + 1'b1) ^ ((write_ptr + 1'b1) >> 1);
    end
  end

  // Read side

  fifo_reset_sync read_both_sync (
    .clk        (usb_clk),
    .async_reset(both_reset),
    .reset      (read_both_rst)
  );

  assign read_any_rst = usb_rst | read_both_rst;

  pointer_sync #(.WIDTH(ADDR_BITS + 1)) write_pointer_sync (
    .clk   (usb_clk),
    .rst   (read_both_rst),
    .gray  (write_gray),
    .binary(write_ptr_seen)
  );

  // The block RAM output feeds only the held entry register, because its
  // clock-to-output delay leaves no room for logic at the usb clock.
  assign usb_word  = held_half ? held[65:34] : held[31:0];
  assign usb_first = held_half ? held[66] : held[32];
  assign usb_break = !held_half && held[33];
  assign held_last = held_half || held[33];

  assign pop      = (usb_valid && usb_ready)
                 || (held_valid && discarding && !usb_first && !usb_break && !usb_quiesce);
  assign finished = pop && held_last;
  assign move     = fetched_valid && (!held_valid || finished);
  assign fetch    = have_entry && (!fetched_valid || move);

  // The first word after a discard waits one cycle behind its report
  assign usb_valid = held_valid && !discarding && !usb_discard_done && !usb_quiesce;

  always_ff @(posedge usb_clk) begin
    if (fetch)
      fetched <= memory[fetch_ptr[ADDR_BITS-1:0]];
    if (move)
      held <= fetched;

    if (move)
      held_half <= resume && read_half;
    else if (pop)
      held_half <= 1'b1;
  end

  // Prefetch from the popped position again after a reset of either kind
  always_ff @(posedge usb_clk) begin
    if (read_reload)
      fetch_ptr <= read_ptr;
    else if (fetch)
      fetch_ptr <= fetch_ptr + 1'b1;
  end

  always_ff @(posedge usb_clk or posedge read_any_rst) begin
    if (read_any_rst) begin
      read_reload   <= 1'b1;
      resume        <= 1'b1;
      have_entry    <= 1'b0;
      fetched_valid <= 1'b0;
      held_valid    <= 1'b0;
    end else begin
      read_reload   <= 1'b0;
      fetched_valid <= fetch || (fetched_valid && !move);
      held_valid    <= move || (held_valid && !finished);
      if (move)
        resume <= 1'b0;

      if (read_reload)
        have_entry <= 1'b0;
      else if (fetch)
        have_entry <= write_ptr_seen != fetch_ptr + 1'b1;
      else
        have_entry <= write_ptr_seen != fetch_ptr;
    end
  end

  // Drop words up to the next first word or restart after a reset
  always_ff @(posedge usb_clk or posedge read_any_rst) begin
    if (read_any_rst) begin
      discarding        <= 1'b1;
      usb_discard_done  <= 1'b0;
      usb_discard_count <= '0;
    end else begin
      usb_discard_done <= 1'b0;
      if (discarding && held_valid && !usb_quiesce) begin
        if (usb_first || usb_break) begin
          discarding       <= 1'b0;
          usb_discard_done <= 1'b1;
        end else if (usb_discard_count != 16'hFFFF) begin
          usb_discard_count <= usb_discard_count + 1'b1;
        end
      end
    end
  end

  always_ff @(posedge usb_clk or posedge read_both_rst) begin
    if (read_both_rst) begin
      read_ptr  <= '0;
      read_gray <= '0;
      read_half <= 1'b0;
    end else if (pop) begin
      read_half <= !held_last;
      if (held_last) begin
        read_ptr  <= read_ptr + 1'b1;
        read_gray <= (read_ptr + 1'b1) ^ ((read_ptr + 1'b1) >> 1);
      end
    end
  end

  // Report a writer held in reset once everything it wrote has been read.
  // The quiesce before a core reset stops the write pointer first, and the
  // count covers the pointer synchronizer and decode.
  always_ff @(posedge usb_clk) begin
    writer_reset_meta <= core_rst;
    writer_reset_sync <= writer_reset_meta;
  end

  always_ff @(posedge usb_clk or posedge read_any_rst) begin
    if (read_any_rst) begin
      stop_count     <= '0;
      writer_stopped <= 1'b0;
    end else begin
      if (!writer_reset_sync)
        stop_count <= '0;
      else if (stop_count != 3'd7)
        stop_count <= stop_count + 1'b1;
      writer_stopped <= stop_count == 3'd7 && !have_entry && !fetched_valid && !held_valid;
    end
  end

endmodule
