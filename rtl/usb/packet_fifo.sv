// Dual-clock packet FIFO

module packet_fifo #(
  parameter int ADDR_BITS = 9,
  parameter int ROOM_MARGIN = 16,
  parameter bit LENGTH_END = 1'b0,
  parameter bit READ_DISCARD = 1'b1
) (
  input  logic        write_clk,
  input  logic        write_rst,
  input  logic        write_quiesce,
  input  logic        write_valid,
  input  logic [31:0] write_data,
  input  logic        write_first,
  input  logic        write_last,
  output logic        write_ready,
  output logic        write_almost_full,

  input  logic        read_clk,
  input  logic        read_rst,
  input  logic        read_quiesce,
  output logic        read_valid,
  output logic [31:0] read_data,
  output logic        read_first,
  input  logic        read_ready,
  output logic        discard_done,
  output logic [15:0] discard_count,

  input  logic        both_reset
);

  localparam int DEPTH = 1 << ADDR_BITS;

  typedef logic [ADDR_BITS:0] pointer_t;

  logic [32:0] memory [DEPTH];

  logic     write_both_rst;
  logic     write_any_rst;
  pointer_t commit_ptr;
  pointer_t publish_ptr;
  pointer_t publish_gray;
  pointer_t fill_ptr;
  pointer_t write_addr;
  pointer_t read_ptr_seen;
  pointer_t used;
  logic     write_reload;
  logic     wait_first;
  logic     write_accept;
  logic     write_store;
  logic     write_end;
  pointer_t words_left;

  logic     read_both_rst;
  logic     read_any_rst;
  pointer_t read_ptr;
  pointer_t read_gray;
  pointer_t write_ptr_seen;
  pointer_t fetch_ptr;
  logic     read_reload;
  logic     have_word;
  logic     fetch;
  logic     move;
  logic     pop;
  logic     discarding;
  logic [32:0] fetched;
  logic     fetched_valid;
  logic     out_valid;

  // Write side

  fifo_reset_sync write_both_sync (
    .clk        (write_clk),
    .async_reset(both_reset),
    .reset      (write_both_rst)
  );

  assign write_any_rst = write_rst | write_both_rst;

  pointer_sync #(.WIDTH(ADDR_BITS + 1)) read_pointer_sync (
    .clk   (write_clk),
    .rst   (write_both_rst),
    .gray  (read_gray),
    .binary(read_ptr_seen)
  );

  // A first word always starts at the commit point, so the words of a packet
  // that never reached its last word are overwritten and never published.
  assign write_addr   = write_first ? commit_ptr : fill_ptr;
  assign used         = fill_ptr - read_ptr_seen;
  assign write_ready  = !write_reload && !write_quiesce && !used[ADDR_BITS];
  assign write_accept = write_valid && write_ready;
  assign write_store  = write_accept && (write_first || !wait_first);

  // Find the last word from write_last, or from the LENGTH field (bits 23:0)
  // of the first word when the writer gives no last flag
  always_comb begin
    if (!LENGTH_END)
      write_end = write_last;
    else if (write_first)
      write_end = write_data[23:0] <= 24'd1;
    else
      write_end = words_left == pointer_t'(1);
  end

  always_ff @(posedge write_clk) begin
    if (write_store)
      words_left <= write_first ? write_data[ADDR_BITS:0] - 1'b1 : words_left - 1'b1;
  end

  always_ff @(posedge write_clk) begin
    if (write_store)
      memory[write_addr[ADDR_BITS-1:0]] <= {write_first, write_data};
  end

  // Return to the commit point after a reset of either kind
  always_ff @(posedge write_clk) begin
    if (write_reload)
      fill_ptr <= commit_ptr;
    else if (write_store)
      fill_ptr <= write_addr + 1'b1;
  end

  always_ff @(posedge write_clk or posedge write_any_rst) begin
    if (write_any_rst) begin
      write_reload      <= 1'b1;
      wait_first        <= 1'b1;
      write_almost_full <= 1'b1;
    end else begin
      write_reload      <= 1'b0;
      write_almost_full <= used >= pointer_t'(DEPTH - ROOM_MARGIN);
      if (write_accept && write_first)
        wait_first <= 1'b0;
    end
  end

  // Commit whole packets, publish one step per cycle
  always_ff @(posedge write_clk or posedge write_both_rst) begin
    if (write_both_rst) begin
      commit_ptr   <= '0;
      publish_ptr  <= '0;
      publish_gray <= '0;
    end else begin
      if (write_store && write_end)
        commit_ptr <= write_addr + 1'b1;
      if (publish_ptr != commit_ptr) begin
        publish_ptr  <= publish_ptr + 1'b1;
        publish_gray <= (publish_ptr + 1'b1) ^ ((publish_ptr + 1'b1) >> 1);
      end
    end
  end

  // Read side

  fifo_reset_sync read_both_sync (
    .clk        (read_clk),
    .async_reset(both_reset),
    .reset      (read_both_rst)
  );

  assign read_any_rst = read_rst | read_both_rst;

  pointer_sync #(.WIDTH(ADDR_BITS + 1)) write_pointer_sync (
    .clk   (read_clk),
    .rst   (read_both_rst),
    .gray  (publish_gray),
    .binary(write_ptr_seen)
  );

  assign pop   = (read_valid && read_ready)
              || (out_valid && discarding && !read_first && !read_quiesce);
  assign move  = fetched_valid && (!out_valid || pop);
  assign fetch = have_word && (!fetched_valid || move);

  // The first word after a discard waits one cycle behind its report
  assign read_valid = out_valid && !discarding && !discard_done && !read_quiesce;

  always_ff @(posedge read_clk) begin
    if (fetch)
      fetched <= memory[fetch_ptr[ADDR_BITS-1:0]];
    if (move)
      {read_first, read_data} <= fetched;
  end

  // Prefetch from the popped position again after a reset of either kind
  always_ff @(posedge read_clk) begin
    if (read_reload)
      fetch_ptr <= read_ptr;
    else if (fetch)
      fetch_ptr <= fetch_ptr + 1'b1;
  end

  always_ff @(posedge read_clk or posedge read_any_rst) begin
    if (read_any_rst) begin
      read_reload   <= 1'b1;
      have_word     <= 1'b0;
      fetched_valid <= 1'b0;
      out_valid     <= 1'b0;
    end else begin
      read_reload   <= 1'b0;
      fetched_valid <= fetch || (fetched_valid && !move);
      out_valid     <= move || (out_valid && !pop);

      // Compare against both candidate fetch positions ahead of the select
      if (read_reload)
        have_word <= 1'b0;
      else if (fetch)
        have_word <= write_ptr_seen != fetch_ptr + 1'b1;
      else
        have_word <= write_ptr_seen != fetch_ptr;
    end
  end

  // Drop words up to the next first word after a reset
  always_ff @(posedge read_clk or posedge read_any_rst) begin
    if (read_any_rst) begin
      discarding    <= READ_DISCARD;
      discard_done  <= 1'b0;
      discard_count <= '0;
    end else begin
      discard_done <= 1'b0;
      if (discarding && out_valid && !read_quiesce) begin
        if (read_first) begin
          discarding   <= 1'b0;
          discard_done <= 1'b1;
        end else if (discard_count != 16'hFFFF) begin
          discard_count <= discard_count + 1'b1;
        end
      end
    end
  end

  always_ff @(posedge read_clk or posedge read_both_rst) begin
    if (read_both_rst) begin
      read_ptr  <= '0;
      read_gray <= '0;
    end else if (pop) begin
      read_ptr  <= read_ptr + 1'b1;
      read_gray <= (read_ptr + 1'b1) ^ ((read_ptr + 1'b1) >> 1);
    end
  end

endmodule
