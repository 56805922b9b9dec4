// Channel trace buffer

module trace_buffer #(
  parameter int CHANNEL = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic [13:0] sample,
  input  logic        inh,
  input  logic        own_trigger,
  input  logic        any_trigger,
  input  logic        ext_trigger,
  input  logic [47:0] timestamp,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic [3:0]  reg_error,
  input  logic        read_start,
  output logic        read_busy,
  output logic [31:0] read_data,
  output logic        read_valid,
  input  logic        read_ready
);

  localparam logic [7:0] ADDR_CTRL   = 8'h04;
  localparam logic [7:0] ADDR_STATUS = 8'h05;
  localparam logic [3:0] ERR_OK        = 4'd0;
  localparam logic [3:0] ERR_DECODE    = 4'd5;
  localparam logic [3:0] ERR_READ_ONLY = 4'd6;
  localparam int         WORDS       = 3 + 512;

  logic       armed, triggered, done;
  logic       arm_pending, arm_go, arm_now, soft_pending;
  logic [1:0] source, capture_source;
  logic [9:0] pre, capture_pre;
  logic [9:0] count;
  logic [9:0] ring_ptr;
  logic       ctrl_write, arm_write, soft_write;
  logic       read_accept, read_advance, read_samples, read_last;
  logic       selected_trigger, trigger_taken, capture_write, capture_last;

  // Decode register writes
  assign ctrl_write = reg_req && reg_write && reg_addr == ADDR_CTRL;
  assign arm_write  = ctrl_write && reg_wdata[0];
  assign soft_write = ctrl_write && reg_wdata[6];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      source <= 2'd0;
      pre    <= 10'd0;
    end else if (ctrl_write) begin
      source <= reg_wdata[5:4];
      pre    <= reg_wdata[25:16];
    end
  end

  // Answer register accesses one cycle later
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      reg_ack   <= 1'b0;
      reg_error <= ERR_OK;
    end else begin
      reg_ack <= reg_req;
      if (reg_req) begin
        if (reg_addr == ADDR_CTRL)
          reg_error <= ERR_OK;
        else if (reg_addr == ADDR_STATUS)
          reg_error <= reg_write ? ERR_READ_ONLY : ERR_OK;
        else
          reg_error <= ERR_DECODE;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reg_req) begin
      if (reg_addr == ADDR_CTRL)
        reg_rdata <= {6'd0, pre, 10'd0, source, 4'd0};
      else if (reg_addr == ADDR_STATUS)
        reg_rdata <= {29'd0, read_busy, done, armed || arm_pending || arm_go};
      else
        reg_rdata <= 32'd0;
    end
  end

  // Pick the trigger source
  always_comb begin
    case (capture_source)
      2'd0:    selected_trigger = own_trigger;
      2'd1:    selected_trigger = any_trigger;
      2'd2:    selected_trigger = ext_trigger;
      default: selected_trigger = soft_pending;
    endcase
  end

  // Count the samples from the ARM up to TRACE_PRE, wait there for the
  // trigger, then count on to 1023 for the last sample. While the capture
  // is stopped, the same counter steps through the readout words.
  assign arm_now       = arm_go && !read_accept;
  assign capture_write = armed && !read_accept;
  assign trigger_taken = capture_write && !triggered && count == capture_pre && selected_trigger;
  assign capture_last  = capture_write && (triggered || trigger_taken) && &count;

  // Arm one cycle after the request, from the register values. An ARM that
  // meets a readout waits for it to end.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      armed        <= 1'b0;
      triggered    <= 1'b0;
      done         <= 1'b0;
      arm_pending  <= 1'b0;
      arm_go       <= 1'b0;
      soft_pending <= 1'b0;
    end else begin
      arm_go <= (arm_write && !read_busy && !read_start)
                || (arm_pending && read_last);

      if ((arm_write && (read_busy || read_start)) || (arm_go && read_accept))
        arm_pending <= 1'b1;
      else if (read_last)
        arm_pending <= 1'b0;

      if (arm_write)
        done <= 1'b0;
      else if (capture_last)
        done <= 1'b1;

      if (arm_now)
        armed <= 1'b1;
      else if (read_accept || capture_last)
        armed <= 1'b0;

      if (arm_now)
        triggered <= 1'b0;
      else if (trigger_taken)
        triggered <= 1'b1;

      if (soft_write && (armed || arm_write || arm_pending || arm_go))
        soft_pending <= 1'b1;
      else if (trigger_taken || read_accept || capture_last)
        soft_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (arm_now) begin
      capture_source <= source;
      capture_pre    <= pre;
    end
  end

  always_ff @(posedge clk) begin
    if (arm_now || read_accept)
      count <= '0;
    else if (read_advance || (armed && (triggered || count != capture_pre || selected_trigger)))
      count <= count + 1'b1;
  end

  // Latch the trigger time
  logic [31:0] trigger_time;

  always_ff @(posedge clk) begin
    if (arm_now)
      trigger_time <= '0;
    else if (trigger_taken)
      trigger_time <= timestamp[31:0];
  end

  // Step the ring by one sample while capturing and by two while reading
  // out. A readout starts at the oldest sample, the next one the ring would
  // overwrite, and leaves the pointer where it found it.
  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      ring_ptr <= '0;
    else
      ring_ptr <= ring_ptr + {8'd0, read_samples, capture_write};
  end

  // Read out the header words, then two samples per word
  logic [1:0] word_kind;

  assign read_accept  = read_start && !read_busy;
  assign read_advance = read_busy && count != 10'(WORDS) && (!read_valid || read_ready);
  assign read_samples = read_advance && count >= 10'd3;
  assign read_last    = read_busy && count == 10'(WORDS) && read_valid && read_ready;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      read_busy  <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      if (read_accept)
        read_busy <= 1'b1;
      else if (read_last)
        read_busy <= 1'b0;

      if (read_advance)
        read_valid <= 1'b1;
      else if (read_ready)
        read_valid <= 1'b0;
    end
  end

  // Give the trigger position only for a completed capture, because a
  // readout that stops a capture does not end TRACE_PRE samples after it
  logic block_complete;

  always_ff @(posedge clk) begin
    if (read_accept)
      block_complete <= done;
    if (read_advance)
      word_kind <= count < 10'd3 ? count[1:0] : 2'd3;
  end

  // Ring memory, written through port A while armed and read through both
  // ports during a readout, which holds the data while the reader stalls.
  // A readout never meets a write, so no read-during-write logic is needed.
  (* no_rw_check *)
  logic [15:0] ring [1024];
  logic [9:0]  ring_ptr_next;
  logic [15:0] sample_even, sample_odd;

  assign ring_ptr_next = ring_ptr + 1'b1;

  always_ff @(posedge clk) begin
    if (capture_write)
      ring[ring_ptr] <= {own_trigger, inh, sample};
    else if (read_samples)
      sample_even <= ring[ring_ptr];
  end

  always_ff @(posedge clk) begin
    if (read_samples)
      sample_odd <= ring[ring_ptr_next];
  end

  // Select the word on the stream
  logic [31:0] header_first;

  assign header_first = {6'd0, block_complete ? capture_pre : 10'd0, 13'd0, 3'(CHANNEL)};

  always_comb begin
    case (word_kind)
      2'd0:    read_data = header_first;
      2'd1:    read_data = trigger_time;
      2'd2:    read_data = 32'd0;
      default: read_data = {sample_odd, sample_even};
    endcase
  end

  logic inputs_unused;

  assign inputs_unused = |{timestamp[47:32], reg_wdata[31:26], reg_wdata[15:7], reg_wdata[3:1]};

endmodule
