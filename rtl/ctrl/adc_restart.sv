// Receiver loss and realignment sequence

module adc_restart #(
  parameter int MICROSECOND_CYCLES = 50,
  parameter int ALIGN_CYCLES       = 4096,
  parameter int SETTLE_CYCLES      = 64
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        cold,
  input  logic        realign,
  input  logic        loss,
  input  logic        aligned,
  input  logic        clock_lost,
  output logic        eclk_stop,
  output logic        divider_reset,
  output logic        rx_hold,
  output logic        lost,
  output logic [15:0] loss_count
);

  localparam int TIMER_BITS = $clog2(ALIGN_CYCLES + 1);

  typedef enum logic [2:0] {
    RUN,
    STOP,
    RELEASE,
    ALIGN,
    SETTLE
  } state_t;

  state_t                state;
  logic [TIMER_BITS-1:0] timer;

  // The receiver controls power up stopped and keep their value through a
  // control reset. A sequence cut by that reset is started again from RUN.
  /* verilator lint_off PROCASSINIT */
  logic stop_request    = 1'b1;
  logic divider_request = 1'b1;
  logic hold_request    = 1'b1;
  logic lost_flag       = 1'b1;
  /* verilator lint_on PROCASSINIT */

  assign eclk_stop     = stop_request;
  assign divider_reset = divider_request;
  assign rx_hold       = hold_request;
  assign lost          = lost_flag;

  wire start_sequence = cold || realign || loss || stop_request || divider_request || hold_request || lost_flag;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state      <= RUN;
      timer      <= '0;
      loss_count <= '0;
    end else begin
      timer <= timer + 1'b1;

      case (state)
        // Start the sequence on a loss, a request, or a cut sequence
        RUN: begin
          timer <= '0;
          if (start_sequence) begin
            state <= STOP;
            if (loss && !lost_flag && loss_count != '1)
              loss_count <= loss_count + 16'd1;
          end
        end

        // Stop the edge clock with the divider and the rx domain in reset
        STOP: begin
          if (timer == TIMER_BITS'(MICROSECOND_CYCLES - 1)) begin
            timer <= '0;
            state <= RELEASE;
          end
        end

        // Release the divider while the edge clock is still stopped, so that
        // the divider and all gearboxes start on the same edge
        RELEASE: begin
          if (timer == TIMER_BITS'(MICROSECOND_CYCLES - 1)) begin
            timer <= '0;
            state <= ALIGN;
          end
        end

        // Wait for word alignment, and start again if it does not come
        ALIGN: begin
          if (aligned) begin
            timer <= '0;
            state <= SETTLE;
          end else if (timer == TIMER_BITS'(ALIGN_CYCLES - 1)) begin
            timer <= '0;
            state <= STOP;
          end
        end

        // Give the core time to see the heartbeat again, then restart the
        // sample FIFO by leaving the lost state
        SETTLE: begin
          if (!aligned || loss || timer == TIMER_BITS'(SETTLE_CYCLES - 1) && clock_lost) begin
            timer <= '0;
            state <= STOP;
          end else if (timer == TIMER_BITS'(SETTLE_CYCLES - 1)) begin
            state <= RUN;
          end
        end

        default: state <= RUN;
      endcase
    end
  end

  // Drive the controls from the state being entered
  always_ff @(posedge clk) begin
    case (state)
      RUN: begin
        if (start_sequence) begin
          stop_request    <= 1'b1;
          divider_request <= 1'b1;
          hold_request    <= 1'b1;
          lost_flag       <= 1'b1;
        end
      end
      STOP: begin
        if (timer == TIMER_BITS'(MICROSECOND_CYCLES - 1))
          divider_request <= 1'b0;
      end
      RELEASE: begin
        if (timer == TIMER_BITS'(MICROSECOND_CYCLES - 1)) begin
          stop_request <= 1'b0;
          hold_request <= 1'b0;
        end
      end
      ALIGN: begin
        if (!aligned && timer == TIMER_BITS'(ALIGN_CYCLES - 1)) begin
          stop_request    <= 1'b1;
          divider_request <= 1'b1;
          hold_request    <= 1'b1;
        end
      end
      SETTLE: begin
        if (!aligned || loss || timer == TIMER_BITS'(SETTLE_CYCLES - 1) && clock_lost) begin
          stop_request    <= 1'b1;
          divider_request <= 1'b1;
          hold_request    <= 1'b1;
        end else if (timer == TIMER_BITS'(SETTLE_CYCLES - 1)) begin
          lost_flag <= 1'b0;
        end
      end
      default: ;
    endcase
  end

endmodule
