// ADC serial port model

`timescale 1ns/1ps

module adc_spi_model #(
  parameter NAME = "ADC"
) (
  input  logic sclk,
  input  logic csn,
  inout  wire  sdio,
  input  logic pdwn,
  // Inverts SDIO between the pin and the model both ways, to plant a line fault
  input  logic line_error
);

  // Serial port timing assumed from the ADC data sheet (serial port interface
  // timing), to be checked at bring-up
  localparam real SETUP_NS        = 2.0;
  localparam real HOLD_NS         = 2.0;
  localparam real PULSE_NS        = 10.0;
  localparam real OUTPUT_DELAY_NS = 10.0;

  localparam int FRAME_EDGES       = 24;
  localparam int INSTRUCTION_EDGES = 16;

  // Register file, each register starting at its low address byte XOR 0xA5
  logic [7:0]  registers [8192];

  // Results for the testbench
  int          frames = 0;
  int          writes = 0;
  int          reads = 0;
  int          aborted = 0;
  int          errors = 0;
  int          power_downs = 0;
  logic [12:0] last_address = '0;
  logic [7:0]  last_data = '0;
  logic        last_read = 1'b0;
  logic        driving = 1'b0;

  logic        in_frame = 1'b0;
  logic        hold_due = 1'b0;
  int          edges = 0;
  logic [23:0] shifted = '0;
  logic        reading = 1'b0;
  logic [12:0] address = '0;
  logic        drive_bit = 1'b0;
  realtime     cs_fall = 0.0;
  realtime     last_rise = 0.0;
  realtime     last_fall = 0.0;
  realtime     last_change = 0.0;

  assign sdio = driving ? drive_bit ^ line_error : 1'bz;

  // Take each bit as it stood just before its edge, so that a change in the
  // same instant is left to the hold check and not read as the bit
  wire sdio_before;

  assign #(0.1) sdio_before = sdio;

  // SCLK delayed by the hold time, to close the hold window of each edge
  wire sclk_held;

  assign #(HOLD_NS) sclk_held = sclk;

  initial begin
    for (int index = 0; index < 8192; index++)
      registers[index] = 8'(index) ^ 8'hA5;
  end

  task automatic error(input string what);
    errors++;
    if (errors <= 10)
      $display("%s SPI: %s at %t", NAME, what, $realtime);
  endtask

  // Start a frame
  always @(negedge csn) begin
    if (sclk)
      error("chip select fell with SCLK high");
    cs_fall  = $realtime;
    in_frame = 1'b1;
    edges    = 0;
    shifted = '0;
    reading = 1'b0;
  end

  // Take a bit on each rising edge
  always @(posedge sclk) begin
    if (csn) begin
      error("SCLK rose with chip select high");
    end else begin
      if (edges == 0 && $realtime - cs_fall < SETUP_NS)
        error("first SCLK edge too soon after chip select");
      if (edges > 0 && $realtime - last_fall < PULSE_NS)
        error("SCLK low time too short");
      if (!(reading && edges >= INSTRUCTION_EDGES) && $realtime - last_change < SETUP_NS)
        error("SDIO changed within the setup time");
      edges++;
      if (edges > FRAME_EDGES)
        error("more than 24 SCLK edges in a frame");
      if (!(reading && edges > INSTRUCTION_EDGES)) begin
        shifted  = {shifted[22:0], (sdio_before === 1'b1) ^ line_error};
        hold_due = 1'b1;
      end
      if (edges == 1)
        reading = shifted[0];
      if (edges == INSTRUCTION_EDGES) begin
        address = shifted[12:0];
        if (shifted[14:13] != 2'b00)
          error($sformatf("W1:W0 is %b, not one byte", shifted[14:13]));
      end
      last_rise = $realtime;
    end
  end

  // Drive read data after the falling edges that follow the instruction
  always @(negedge sclk) begin
    if (!csn) begin
      if ($realtime - last_rise < PULSE_NS)
        error("SCLK high time too short");
      last_fall = $realtime;
      if (reading && edges >= INSTRUCTION_EDGES && edges < FRAME_EDGES) begin
        drive_bit <= #(OUTPUT_DELAY_NS) registers[address][FRAME_EDGES - 1 - edges];
        driving   <= #(OUTPUT_DELAY_NS) 1'b1;
      end
    end
  end

  // Note every change of the line while the master owns it
  always @(sdio)
    if (!csn && !driving)
      last_change = $realtime;

  // Check the hold of each master bit once its window has closed. A release
  // by the master counts as a change, but only where the pull-up then moves
  // the line, so a release onto a 1 is not seen.
  always @(posedge sclk_held) begin
    if (hold_due && last_change >= last_rise && last_change - last_rise < HOLD_NS)
      error($sformatf("SDIO changed %0.3f ns after SCLK rise %0d, within the hold time",
                      last_change - last_rise, edges));
    hold_due = 1'b0;
  end

  // End a frame, and apply it only when it was complete
  always @(posedge csn) begin
    driving <= 1'b0;
    if (in_frame) begin
      in_frame = 1'b0;
      if (sclk)
        error("chip select rose with SCLK high");
      if (edges == FRAME_EDGES) begin
        if ($realtime - last_fall < SETUP_NS)
          error("chip select rose too soon after the last SCLK edge");
        frames++;
        last_address = address;
        last_read    = reading;
        if (reading) begin
          reads++;
          last_data = registers[address];
        end else begin
          writes++;
          last_data = shifted[7:0];
          registers[address] = shifted[7:0];
        end
      end else begin
        aborted++;
        $display("%s SPI: frame cut after %0d SCLK edges at %t", NAME, edges, $realtime);
      end
    end
  end

  always @(posedge pdwn)
    power_downs++;

endmodule
