// Pinout proof top

module ballast_top (
  input  logic        ref_clk_p,

  input  logic        adc_a_dco_p,
  input  logic        adc_a_fco_p,
  input  logic [7:0]  adc_a_data_p,
  input  logic        adc_b_dco_p,
  input  logic        adc_b_fco_p,
  input  logic [7:0]  adc_b_data_p,

  output logic        adc_a_sclk,
  output logic        adc_a_csn,
  output logic        adc_a_pdwn,
  inout  wire         adc_a_sdio,
  output logic        adc_b_sclk,
  output logic        adc_b_csn,
  output logic        adc_b_pdwn,
  inout  wire         adc_b_sdio,

  input  logic        usb_clk,
  inout  wire  [31:0] usb_data,
  inout  wire  [3:0]  usb_be,
  input  logic        usb_txe_n,
  input  logic        usb_rxf_n,
  output logic        usb_wr_n,
  output logic        usb_rd_n,
  output logic        usb_oe_n,
  output logic        usb_reset_n,
  inout  wire         usb_wakeup_n,
  output logic [1:0]  usb_gpio,

  input  logic        osc_25m,
  input  logic        pixel_adv_in,
  input  logic        gate_in,
  input  logic        trig_in,
  input  logic        sync_in,
  output logic        trig_out,
  output logic        pixel_adv_out,
  output logic [3:0]  led,
  input  logic [7:0]  inhibit
);

  // Clocks
  logic clk_core, clk_core_90, clk_core_180, clk_usb, clk_ctrl;
  logic clk_rx_a, clk_rx_b, clk_bridge;
  logic core_locked, usb_locked, ctrl_locked;

  pll_core core_pll (
    .ref_clk     (ref_clk_p),
    .clk_core    (clk_core),
    .clk_core_90 (clk_core_90),
    .clk_core_180(clk_core_180),
    .locked      (core_locked)
  );

  pll_usb usb_pll (
    .usb_clk(usb_clk),
    .clk_usb(clk_usb),
    .locked (usb_locked)
  );

  // Bridge clock ahead of the PLL, for its presence check
  DCCA bridge_clock_buffer (
    .CLKI(usb_clk),
    .CE  (1'b1),
    .CLKO(clk_bridge)
  );

  /* verilator lint_off PROCASSINIT */
  logic bridge_toggle = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic bridge_toggle_seen, bridge_toggle_last, bridge_edge;

  always_ff @(posedge clk_bridge)
    bridge_toggle <= !bridge_toggle;

  always_ff @(posedge clk_usb) begin
    bridge_toggle_seen <= bridge_toggle;
    bridge_toggle_last <= bridge_toggle_seen;
  end

  assign bridge_edge = bridge_toggle_seen != bridge_toggle_last;

  pll_ctrl ctrl_pll (
    .osc_clk (osc_25m),
    .clk_ctrl(clk_ctrl),
    .locked  (ctrl_locked)
  );

  // Domain resets
  logic ctrl_reset, core_reset, usb_reset, rx_a_reset, rx_b_reset;
  logic rx_a_ready, rx_b_ready;

  proof_reset_sync ctrl_reset_sync (.clk(clk_ctrl), .async_reset(!ctrl_locked), .reset(ctrl_reset));
  proof_reset_sync core_reset_sync (.clk(clk_core), .async_reset(!core_locked), .reset(core_reset));
  proof_reset_sync usb_reset_sync  (.clk(clk_usb),  .async_reset(!usb_locked),  .reset(usb_reset));
  proof_reset_sync rx_a_reset_sync (.clk(clk_rx_a), .async_reset(!rx_a_ready),  .reset(rx_a_reset));
  proof_reset_sync rx_b_reset_sync (.clk(clk_rx_b), .async_reset(!rx_b_ready),  .reset(rx_b_reset));

  // Receivers
  logic       a_eclk_stop, a_divider_reset, a_align_word;
  logic [6:0] a_fco_word;
  logic [7:0][6:0] a_lane_word;
  logic       b_eclk_stop, b_divider_reset, b_align_word;
  logic [6:0] b_fco_word;
  logic [7:0][6:0] b_lane_word;
  logic [6:0] a_delay_target, b_delay_target;

  adc_phy adc_a_phy (
    .dco          (adc_a_dco_p),
    .fco          (adc_a_fco_p),
    .lane         (adc_a_data_p),
    .eclk_stop    (a_eclk_stop),
    .divider_reset(a_divider_reset),
    .align_word   (a_align_word),
    .delay_target (a_delay_target),
    .clk_rx       (clk_rx_a),
    .fco_word     (a_fco_word),
    .lane_word    (a_lane_word),
    .delay_tap    (),
    .delay_busy   (),
    .delay_limit  ()
  );

  adc_phy adc_b_phy (
    .dco          (adc_b_dco_p),
    .fco          (adc_b_fco_p),
    .lane         (adc_b_data_p),
    .eclk_stop    (b_eclk_stop),
    .divider_reset(b_divider_reset),
    .align_word   (b_align_word),
    .delay_target (b_delay_target),
    .clk_rx       (clk_rx_b),
    .fco_word     (b_fco_word),
    .lane_word    (b_lane_word),
    .delay_tap    (),
    .delay_busy   (),
    .delay_limit  ()
  );

  logic        rx_a_aligned, rx_a_beat;
  logic [15:0] rx_a_sum;
  logic        rx_b_aligned, rx_b_beat;
  logic [15:0] rx_b_sum;

  proof_rx_fold rx_a_fold (
    .clk       (clk_rx_a),
    .reset     (rx_a_reset),
    .fco_word  (a_fco_word),
    .lane_word (a_lane_word),
    .align_word(a_align_word),
    .aligned   (rx_a_aligned),
    .beat      (rx_a_beat),
    .sum       (rx_a_sum)
  );

  proof_rx_fold rx_b_fold (
    .clk       (clk_rx_b),
    .reset     (rx_b_reset),
    .fco_word  (b_fco_word),
    .lane_word (b_lane_word),
    .align_word(b_align_word),
    .aligned   (rx_b_aligned),
    .beat      (rx_b_beat),
    .sum       (rx_b_sum)
  );

  // Control domain
  logic [31:0] command;
  logic        command_valid;
  logic [1:0]  pdwn;
  logic [1:0]  gpio_mode;
  logic [3:0]  led_mask;
  logic [3:0]  opcode;
  logic        wake_request;
  logic [7:0]  spi_readback;
  logic        restart_rx;

  assign opcode = command_valid ? command[31:28] : 4'h0;

  always_ff @(posedge clk_ctrl or posedge ctrl_reset) begin
    if (ctrl_reset) begin
      led_mask     <= 4'h0;
      pdwn         <= 2'b11;
      gpio_mode    <= 2'b00;
      wake_request <= 1'b0;
      restart_rx   <= 1'b0;
    end else begin
      restart_rx <= 1'b0;
      if (opcode == 4'h3) begin
        pdwn         <= command[1:0];
        gpio_mode    <= command[3:2];
        wake_request <= command[4];
        led_mask     <= command[27:24];
      end
      if (opcode == 4'h4)
        restart_rx <= 1'b1;
    end
  end

  proof_gddr_sync rx_a_start (
    .clk          (clk_ctrl),
    .reset        (ctrl_reset),
    .restart      (restart_rx),
    .eclk_stop    (a_eclk_stop),
    .divider_reset(a_divider_reset),
    .ready        (rx_a_ready)
  );

  proof_gddr_sync rx_b_start (
    .clk          (clk_ctrl),
    .reset        (ctrl_reset),
    .restart      (restart_rx),
    .eclk_stop    (b_eclk_stop),
    .divider_reset(b_divider_reset),
    .ready        (rx_b_ready)
  );

  // Set the input delays by command 5
  proof_bus_sync #(.WIDTH(7)) rx_a_delay (
    .source_clk  (clk_ctrl),
    .source_reset(ctrl_reset),
    .load        (opcode == 4'h5),
    .data_in     (command[6:0]),
    .dest_clk    (clk_rx_a),
    .dest_reset  (rx_a_reset),
    .valid       (),
    .data_out    (a_delay_target)
  );

  proof_bus_sync #(.WIDTH(7)) rx_b_delay (
    .source_clk  (clk_ctrl),
    .source_reset(ctrl_reset),
    .load        (opcode == 4'h5),
    .data_in     (command[6:0]),
    .dest_clk    (clk_rx_b),
    .dest_reset  (rx_b_reset),
    .valid       (),
    .data_out    (b_delay_target)
  );

  // ADC setup port
  logic spi_sclk, spi_csn, spi_mosi, spi_drive, spi_select;
  logic sdio_a_in, sdio_b_in;

  proof_spi spi (
    .clk      (clk_ctrl),
    .reset    (ctrl_reset),
    .start    (opcode == 4'h1 || opcode == 4'h2),
    .select_in(opcode == 4'h2),
    .frame    (command[23:0]),
    .sdio_a   (sdio_a_in),
    .sdio_b   (sdio_b_in),
    .select   (spi_select),
    .sclk     (spi_sclk),
    .csn      (spi_csn),
    .mosi     (spi_mosi),
    .drive    (spi_drive),
    .readback (spi_readback)
  );

  logic a_sdio_out, a_sdio_oe, b_sdio_out, b_sdio_oe;
  logic spi_csn_last, spi_done;

  always_ff @(posedge clk_ctrl or posedge ctrl_reset) begin
    if (ctrl_reset) begin
      spi_csn_last <= 1'b1;
      spi_done     <= 1'b0;
      adc_a_sclk   <= 1'b0;
      adc_a_csn    <= 1'b1;
      adc_a_pdwn   <= 1'b1;
      a_sdio_out   <= 1'b0;
      a_sdio_oe    <= 1'b0;
      adc_b_sclk   <= 1'b0;
      adc_b_csn    <= 1'b1;
      adc_b_pdwn   <= 1'b1;
      b_sdio_out   <= 1'b0;
      b_sdio_oe    <= 1'b0;
    end else begin
      spi_csn_last <= spi_csn;
      spi_done     <= spi_csn && !spi_csn_last;
      adc_a_sclk   <= spi_sclk && !spi_select;
      adc_a_csn    <= spi_csn || spi_select;
      adc_a_pdwn   <= pdwn[0];
      a_sdio_out   <= spi_mosi;
      a_sdio_oe    <= spi_drive && !spi_select;
      adc_b_sclk   <= spi_sclk && spi_select;
      adc_b_csn    <= spi_csn || !spi_select;
      adc_b_pdwn   <= pdwn[1];
      b_sdio_out   <= spi_mosi;
      b_sdio_oe    <= spi_drive && spi_select;
    end
  end

  assign adc_a_sdio = a_sdio_oe ? a_sdio_out : 1'bz;
  assign adc_b_sdio = b_sdio_oe ? b_sdio_out : 1'bz;
  assign sdio_a_in  = adc_a_sdio;
  assign sdio_b_in  = adc_b_sdio;

  // Bridge sideband and status lights
  logic [3:0] ctrl_status;
  logic       wakeup_seen;
  logic       wakeup_drive;

  proof_bit_sync #(.WIDTH(4)) ctrl_status_sync (
    .clk(clk_ctrl),
    .in ({rx_b_aligned, rx_a_aligned, usb_locked, core_locked}),
    .out(ctrl_status)
  );

  proof_bit_sync #(.WIDTH(1)) wakeup_sync (
    .clk(clk_ctrl),
    .in (usb_wakeup_n),
    .out(wakeup_seen)
  );

  always_ff @(posedge clk_ctrl or posedge ctrl_reset) begin
    if (ctrl_reset) begin
      usb_reset_n  <= 1'b0;
      usb_gpio     <= 2'b00;
      wakeup_drive <= 1'b0;
      led          <= 4'b0000;
    end else begin
      usb_reset_n  <= 1'b1;
      usb_gpio     <= gpio_mode;
      wakeup_drive <= wake_request && wakeup_seen;
      led          <= ctrl_status ^ led_mask;
    end
  end

  // Drive the wake-up line low only, the board pull-up releases it
  assign usb_wakeup_n = wakeup_drive ? 1'b0 : 1'bz;

  // Core domain
  logic [11:0] pins_core;
  logic [2:0]  edge_last;
  logic        a_beat_core, b_beat_core, a_beat_last, b_beat_last;
  logic        phase_90, phase_180, phase_core_90, phase_core;
  logic [31:0] core_sum;
  logic [31:0] timestamp;
  logic        upstream_load;
  logic [3:0]  upstream_count;

  proof_bit_sync #(.WIDTH(12)) pins_sync (
    .clk(clk_core),
    .in ({inhibit, sync_in, trig_in, gate_in, pixel_adv_in}),
    .out(pins_core)
  );

  proof_bit_sync #(.WIDTH(2)) beat_sync (
    .clk(clk_core),
    .in ({rx_b_beat, rx_a_beat}),
    .out({b_beat_core, a_beat_core})
  );

  // Sample the receive heartbeat on the shifted core clocks for the phase detector
  proof_bit_sync #(.WIDTH(1)) phase_sync (
    .clk(clk_core_180),
    .in (rx_a_beat),
    .out(phase_180)
  );

  proof_bit_sync #(.WIDTH(1)) phase_90_sync (
    .clk(clk_core_90),
    .in (rx_a_beat),
    .out(phase_90)
  );

  always_ff @(posedge clk_core or posedge core_reset) begin
    if (core_reset) begin
      edge_last      <= '0;
      a_beat_last    <= 1'b0;
      b_beat_last    <= 1'b0;
      phase_core     <= 1'b0;
      phase_core_90  <= 1'b0;
      core_sum       <= '0;
      timestamp      <= '0;
      trig_out       <= 1'b0;
      pixel_adv_out  <= 1'b0;
      upstream_count <= '0;
      upstream_load  <= 1'b0;
    end else begin
      edge_last     <= {pins_core[3:2], pins_core[0]};
      a_beat_last   <= a_beat_core;
      b_beat_last   <= b_beat_core;
      phase_core    <= phase_180;
      phase_core_90 <= phase_90;

      // Clear the timestamp on a rising sync
      if (pins_core[3] && !edge_last[2])
        timestamp <= '0;
      else
        timestamp <= timestamp + 32'd1;

      // Fold held receive words and pins
      if (a_beat_core != a_beat_last || b_beat_core != b_beat_last)
        core_sum <= {core_sum[30:0], core_sum[31]}
                    ^ {rx_b_sum, rx_a_sum}
                    ^ {18'd0, phase_core_90, phase_core, pins_core};

      trig_out      <= (pins_core[2] && !edge_last[1]) || (pins_core[1] && core_sum[31]);
      pixel_adv_out <= pins_core[0] && !edge_last[0];

      upstream_count <= upstream_count + 4'd1;
      upstream_load  <= upstream_count == 4'd0;
    end
  end

  // Crossings to and from the bridge
  logic [31:0] upstream_word;
  logic [31:0] reply_word;
  logic [31:0] bridge_command;
  logic        bridge_command_valid;

  proof_bus_sync #(.WIDTH(32)) upstream_cross (
    .source_clk  (clk_core),
    .source_reset(core_reset),
    .load        (upstream_load),
    .data_in     (core_sum ^ timestamp),
    .dest_clk    (clk_usb),
    .dest_reset  (usb_reset),
    .valid       (),
    .data_out    (upstream_word)
  );

  proof_bus_sync #(.WIDTH(32)) reply_cross (
    .source_clk  (clk_ctrl),
    .source_reset(ctrl_reset),
    .load        (spi_done),
    .data_in     ({20'd0, ctrl_status, spi_readback}),
    .dest_clk    (clk_usb),
    .dest_reset  (usb_reset),
    .valid       (),
    .data_out    (reply_word)
  );

  proof_bus_sync #(.WIDTH(32)) command_cross (
    .source_clk  (clk_usb),
    .source_reset(usb_reset),
    .load        (bridge_command_valid),
    .data_in     (bridge_command),
    .dest_clk    (clk_ctrl),
    .dest_reset  (ctrl_reset),
    .valid       (command_valid),
    .data_out    (command)
  );

  // Bridge port
  proof_bridge bridge (
    .clk          (clk_usb),
    .reset        (usb_reset),
    .usb_data     (usb_data),
    .usb_be       (usb_be),
    .usb_txe_n    (usb_txe_n),
    .usb_rxf_n    (usb_rxf_n),
    .usb_wr_n     (usb_wr_n),
    .usb_rd_n     (usb_rd_n),
    .usb_oe_n     (usb_oe_n),
    .upstream     (upstream_word ^ reply_word ^ {31'd0, bridge_edge}),
    .command      (bridge_command),
    .command_valid(bridge_command_valid)
  );

endmodule


// Reset synchronizer

module proof_reset_sync (
  input  logic clk,
  input  logic async_reset,
  output logic reset
);

  logic [1:0] stages;

  always_ff @(posedge clk or posedge async_reset) begin
    if (async_reset)
      stages <= 2'b11;
    else
      stages <= {stages[0], 1'b0};
  end

  assign reset = stages[1];

endmodule


// Two-flop synchronizer

module proof_bit_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] in,
  output logic [WIDTH-1:0] out
);

  logic [WIDTH-1:0] first;

  always_ff @(posedge clk) begin
    first <= in;
    out   <= first;
  end

endmodule


// Held-data crossing

module proof_bus_sync #(
  parameter int WIDTH = 32
) (
  input  logic             source_clk,
  input  logic             source_reset,
  input  logic             load,
  input  logic [WIDTH-1:0] data_in,
  input  logic             dest_clk,
  input  logic             dest_reset,
  output logic             valid,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] held;
  logic             toggle;
  logic             toggle_dest;
  logic             toggle_last;

  always_ff @(posedge source_clk or posedge source_reset) begin
    if (source_reset) begin
      held   <= '0;
      toggle <= 1'b0;
    end else if (load) begin
      held   <= data_in;
      toggle <= !toggle;
    end
  end

  proof_bit_sync #(.WIDTH(1)) toggle_sync (
    .clk(dest_clk),
    .in (toggle),
    .out(toggle_dest)
  );

  always_ff @(posedge dest_clk or posedge dest_reset) begin
    if (dest_reset) begin
      toggle_last <= 1'b0;
      valid       <= 1'b0;
      data_out    <= '0;
    end else begin
      toggle_last <= toggle_dest;
      valid       <= toggle_dest != toggle_last;
      if (toggle_dest != toggle_last)
        data_out <= held;
    end
  end

endmodule


// Edge clock start sequence

module proof_gddr_sync (
  input  logic clk,
  input  logic reset,
  input  logic restart,
  output logic eclk_stop,
  output logic divider_reset,
  output logic ready
);

  logic [5:0] count;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      count         <= '0;
      eclk_stop     <= 1'b1;
      divider_reset <= 1'b1;
      ready         <= 1'b0;
    end else if (restart) begin
      count         <= '0;
      eclk_stop     <= 1'b1;
      divider_reset <= 1'b1;
      ready         <= 1'b0;
    end else if (!ready) begin
      count <= count + 6'd1;
      if (count == 6'd16)
        divider_reset <= 1'b0;
      if (count == 6'd32)
        eclk_stop <= 1'b0;
      if (count == 6'd48)
        ready <= 1'b1;
    end
  end

endmodule


// Receive word fold

module proof_rx_fold (
  input  logic            clk,
  input  logic            reset,
  input  logic [6:0]      fco_word,
  input  logic [7:0][6:0] lane_word,
  output logic            align_word,
  output logic            aligned,
  output logic            beat,
  output logic [15:0]     sum
);

  localparam logic [6:0] FRAME_PATTERN = 7'b1111000;

  logic [6:0]      fco_q;
  logic [7:0][6:0] lane_q;
  logic [3:0]      slip_wait;
  logic [2:0]      beat_count;
  logic [15:0]     fold;
  logic [13:0]     channel_xor;

  always_comb begin
    channel_xor = '0;
    for (int c = 0; c < 4; c++)
      channel_xor = channel_xor ^ {lane_q[2*c+1], lane_q[2*c]};
  end

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      fco_q      <= '0;
      lane_q     <= '0;
      slip_wait  <= '0;
      align_word <= 1'b0;
      aligned    <= 1'b0;
      beat_count <= '0;
      beat       <= 1'b0;
      fold       <= '0;
      sum        <= '0;
    end else begin
      fco_q   <= fco_word;
      lane_q  <= lane_word;
      aligned <= fco_q == FRAME_PATTERN;

      // Slip one position, then wait for the gearbox to settle
      align_word <= 1'b0;
      if (slip_wait != 4'd0)
        slip_wait <= slip_wait - 4'd1;
      else if (!aligned) begin
        align_word <= 1'b1;
        slip_wait  <= 4'd15;
      end

      fold <= {fold[14:0], fold[15]} ^ {2'b00, channel_xor};

      // Hold the sum for eight cycles around each heartbeat toggle
      beat_count <= beat_count + 3'd1;
      if (beat_count == 3'd0) begin
        sum  <= fold;
        beat <= !beat;
      end
    end
  end

endmodule


// ADC setup shifter

module proof_spi (
  input  logic        clk,
  input  logic        reset,
  input  logic        start,
  input  logic        select_in,
  input  logic [23:0] frame,
  input  logic        sdio_a,
  input  logic        sdio_b,
  output logic        select,
  output logic        sclk,
  output logic        csn,
  output logic        mosi,
  output logic        drive,
  output logic [7:0]  readback
);

  logic [22:0] shift;
  logic [4:0]  bits_left;
  logic [1:0]  phase;
  logic        read_cycle;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      select     <= 1'b0;
      sclk       <= 1'b0;
      csn        <= 1'b1;
      mosi       <= 1'b0;
      drive      <= 1'b0;
      readback   <= '0;
      shift      <= '0;
      bits_left  <= '0;
      phase      <= '0;
      read_cycle <= 1'b0;
    end else if (csn) begin
      sclk <= 1'b0;
      if (start) begin
        select     <= select_in;
        csn        <= 1'b0;
        shift      <= frame[22:0];
        bits_left  <= 5'd24;
        phase      <= '0;
        read_cycle <= frame[23];
        drive      <= 1'b1;
        mosi       <= frame[23];
      end
    end else begin
      phase <= phase + 2'd1;
      case (phase)
        2'd1: sclk <= 1'b1;
        2'd2: begin
          if (!drive)
            readback <= {readback[6:0], select ? sdio_b : sdio_a};
        end
        2'd3: begin
          sclk      <= 1'b0;
          shift     <= {shift[21:0], 1'b0};
          mosi      <= shift[22];
          bits_left <= bits_left - 5'd1;
          // Turn the data line around after the instruction phase of a read
          if (read_cycle && bits_left == 5'd9)
            drive <= 1'b0;
          if (bits_left == 5'd1) begin
            csn   <= 1'b1;
            drive <= 1'b0;
          end
        end
        default: ;
      endcase
    end
  end

endmodule


// Bridge FIFO port

module proof_bridge (
  input  logic        clk,
  input  logic        reset,
  inout  wire  [31:0] usb_data,
  inout  wire  [3:0]  usb_be,
  input  logic        usb_txe_n,
  input  logic        usb_rxf_n,
  output logic        usb_wr_n,
  output logic        usb_rd_n,
  output logic        usb_oe_n,
  input  logic [31:0] upstream,
  output logic [31:0] command,
  output logic        command_valid
);

  typedef enum logic [1:0] {IDLE, TURN, READ, WRITE} state_t;

  state_t      state;
  logic [2:0]  words_left;
  logic [31:0] sequence_word;
  logic [3:0]  holdoff;

  // Pin registers
  (* syn_useioff *) logic [31:0] data_in_q;
  (* syn_useioff *) logic [3:0]  be_in_q;
  (* syn_useioff *) logic [31:0] data_out_q;
  (* syn_useioff *) logic        txe_n_q;
  (* syn_useioff *) logic        rxf_n_q;
  logic data_oe;

  // Keep the pin registers free of reset and enable, which they would
  // otherwise have to share with the other register of the same I/O
  always_ff @(posedge clk) begin
    data_in_q  <= usb_data;
    be_in_q    <= usb_be;
    txe_n_q    <= usb_txe_n;
    rxf_n_q    <= usb_rxf_n;
    data_out_q <= upstream ^ sequence_word;
  end

  assign usb_data = data_oe ? data_out_q : 32'bz;
  assign usb_be   = data_oe ? 4'hf : 4'bz;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      state         <= IDLE;
      words_left    <= '0;
      sequence_word <= '0;
      data_oe       <= 1'b0;
      usb_wr_n      <= 1'b1;
      usb_rd_n      <= 1'b1;
      usb_oe_n      <= 1'b1;
      command       <= '0;
      command_valid <= 1'b0;
      holdoff       <= '0;
    end else begin
      command_valid <= 1'b0;
      if (holdoff != 4'd0)
        holdoff <= holdoff - 4'd1;
      case (state)
        IDLE: begin
          if (!rxf_n_q) begin
            usb_oe_n <= 1'b0;
            state    <= TURN;
          end else if (!txe_n_q) begin
            data_oe    <= 1'b1;
            usb_wr_n   <= 1'b0;
            words_left <= 3'd7;
            state      <= WRITE;
          end
        end
        TURN: begin
          usb_rd_n <= 1'b0;
          state    <= READ;
        end
        READ: begin
          if (rxf_n_q) begin
            usb_rd_n <= 1'b1;
            usb_oe_n <= 1'b1;
            state    <= IDLE;
          end else if (be_in_q == 4'hf && holdoff == 4'd0) begin
            // Pass at most one command per 16 cycles so the held word
            // stays put until the control clock has taken it
            command       <= data_in_q;
            command_valid <= 1'b1;
            holdoff       <= 4'd15;
          end
        end
        WRITE: begin
          sequence_word <= sequence_word + 32'd1;
          words_left    <= words_left - 3'd1;
          if (txe_n_q || words_left == 3'd0) begin
            data_oe  <= 1'b0;
            usb_wr_n <= 1'b1;
            state    <= IDLE;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

endmodule
