// ADC setup port

module spi_master #(
  parameter int HALF_PERIOD = 5,
  // Let go of SDIO with the sixteenth rise of a read, as release 1.0 did.
  // Only the selfcheck of the ADC hold check sets it.
  parameter bit EARLY_RELEASE = 1'b0
) (
  input  logic        clk,
  input  logic        rst,

  // Registers SPI_CTRL (0x08), SPI_ADDR (0x09), SPI_DATA (0x0A), ADC_PDWN (0x0C)
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic [3:0]  reg_error,

  // ADC A (0) and ADC B (1)
  output logic [1:0]  adc_sclk,
  output logic [1:0]  adc_csn,
  output logic [1:0]  adc_sdio_out,
  output logic [1:0]  adc_sdio_oe,
  input  logic [1:0]  adc_sdio_in,
  output logic [1:0]  adc_pdwn
);

  localparam logic [3:0] ERROR_DECODE = 4'd5;

  localparam int FRAME_BITS       = 24;
  localparam int INSTRUCTION_BITS = 16;

  typedef enum logic [1:0] {
    IDLE,
    SETUP,
    SHIFT,
    FINISH
  } state_t;

  state_t      state;
  logic        select_b;
  logic        read_mode;
  logic [12:0] spi_addr;
  logic [7:0]  spi_data;
  logic [1:0]  power_down;

  logic        active_b;
  logic        active_read;
  logic [23:0] frame;
  logic [4:0]  bit_count;
  logic [3:0]  phase;
  logic [1:0]  sdio_sample;

  wire busy        = state != IDLE;
  wire start       = reg_req && reg_write && reg_addr == 8'h08 && reg_wdata[0] && !busy;
  wire half_done   = phase == 4'(HALF_PERIOD - 1);
  wire sample_read = active_read && bit_count <= 5'(FRAME_BITS - INSTRUCTION_BITS);
  wire turnaround  = active_read && bit_count == 5'(FRAME_BITS - INSTRUCTION_BITS);

  // Answer register accesses one cycle later
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      reg_ack    <= 1'b0;
      reg_rdata  <= '0;
      reg_error  <= '0;
      select_b   <= 1'b0;
      read_mode  <= 1'b0;
      spi_addr   <= '0;
      power_down <= '0;
    end else begin
      reg_ack   <= reg_req;
      reg_rdata <= '0;
      reg_error <= 4'd0;
      if (reg_req) begin
        case (reg_addr)
          8'h08: begin
            reg_rdata <= {23'd0, busy, 5'd0, read_mode, select_b, 1'b0};
            if (reg_write) begin
              select_b  <= reg_wdata[1];
              read_mode <= reg_wdata[2];
            end
          end
          8'h09: begin
            reg_rdata <= {19'd0, spi_addr};
            if (reg_write)
              spi_addr <= reg_wdata[12:0];
          end
          8'h0A: reg_rdata <= {24'd0, spi_data};
          8'h0C: begin
            reg_rdata <= {30'd0, power_down};
            if (reg_write)
              power_down <= reg_wdata[1:0];
          end
          default: reg_error <= ERROR_DECODE;
        endcase
      end
    end
  end

  // The read data lands in SPI_DATA, so a host write during a transfer is
  // overwritten by a read that ends later
  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      spi_data <= '0;
    else if (reg_req && reg_write && reg_addr == 8'h0A)
      spi_data <= reg_wdata[7:0];
    else if (state == FINISH && half_done && active_read)
      spi_data <= frame[7:0];
  end

  // Shift the frame out on falling edges and sample read data on rising edges
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state        <= IDLE;
      phase        <= '0;
      bit_count    <= '0;
      active_b     <= 1'b0;
      active_read  <= 1'b0;
      adc_sclk     <= 2'b00;
      adc_csn      <= 2'b11;
      adc_sdio_out <= 2'b00;
      adc_sdio_oe  <= 2'b00;
      adc_pdwn     <= 2'b00;
      sdio_sample  <= 2'b00;
    end else begin
      adc_pdwn    <= power_down;
      sdio_sample <= adc_sdio_in;
      phase       <= half_done ? '0 : phase + 4'd1;

      case (state)
        IDLE: begin
          phase <= '0;
          if (start) begin
            active_b    <= reg_wdata[1];
            active_read <= reg_wdata[2];
            state       <= SETUP;
          end
        end

        // Lower the chip select and drive the first bit a half period ahead
        SETUP: begin
          if (half_done) begin
            adc_csn[active_b]      <= 1'b0;
            adc_sdio_oe[active_b]  <= 1'b1;
            adc_sdio_out[active_b] <= frame[23];
            bit_count              <= 5'(FRAME_BITS);
            state                  <= SHIFT;
          end
        end

        SHIFT: begin
          if (half_done) begin
            if (!adc_sclk[active_b]) begin
              adc_sclk[active_b] <= 1'b1;
              bit_count          <= bit_count - 5'd1;
              if (EARLY_RELEASE && active_read && bit_count == 5'(FRAME_BITS - INSTRUCTION_BITS + 1))
                adc_sdio_oe[active_b] <= 1'b0;
            end else begin
              adc_sclk[active_b]     <= 1'b0;
              adc_sdio_out[active_b] <= frame[23];
              if (bit_count == '0)
                state <= FINISH;

              // Release the line on the fall after the last address bit, which
              // keeps A0 a half period past the rise that takes it. The ADC
              // starts to drive after this same fall.
              if (!EARLY_RELEASE && turnaround)
                adc_sdio_oe[active_b] <= 1'b0;
            end
          end
        end

        // Hold the chip select for a half period after the last edge
        FINISH: begin
          if (half_done) begin
            adc_csn     <= 2'b11;
            adc_sdio_oe <= 2'b00;
            state       <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  // Build the frame (R/W, W1:W0 = 00 for one byte, A12:A0, D7:D0) and shift
  // it, taking read bits in at the bottom
  always_ff @(posedge clk) begin
    if (state == IDLE && start)
      frame <= {reg_wdata[2], 2'b00, spi_addr, reg_wdata[2] ? 8'h00 : spi_data};
    else if (state == SHIFT && half_done && !adc_sclk[active_b])
      frame <= {frame[22:0], sample_read ? sdio_sample[active_b] : 1'b0};
  end

endmodule
