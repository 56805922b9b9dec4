// ECP5 PLL model

`timescale 1ns/1ps

module EHXPLLL #(
  parameter CLKI_DIV         = 1,
  parameter CLKFB_DIV        = 1,
  parameter CLKOP_DIV        = 8,
  parameter CLKOS_DIV        = 8,
  parameter CLKOS2_DIV       = 8,
  parameter CLKOS3_DIV       = 8,
  parameter CLKOP_ENABLE     = "ENABLED",
  parameter CLKOS_ENABLE     = "DISABLED",
  parameter CLKOS2_ENABLE    = "DISABLED",
  parameter CLKOS3_ENABLE    = "DISABLED",
  parameter CLKOP_CPHASE     = 0,
  parameter CLKOS_CPHASE     = 0,
  parameter CLKOS2_CPHASE    = 0,
  parameter CLKOS3_CPHASE    = 0,
  parameter CLKOP_FPHASE     = 0,
  parameter CLKOS_FPHASE     = 0,
  parameter CLKOS2_FPHASE    = 0,
  parameter CLKOS3_FPHASE    = 0,
  parameter FEEDBK_PATH      = "CLKOP",
  parameter CLKOP_TRIM_POL   = "RISING",
  parameter CLKOP_TRIM_DELAY = 0,
  parameter CLKOS_TRIM_POL   = "RISING",
  parameter CLKOS_TRIM_DELAY = 0,
  parameter OUTDIVIDER_MUXA  = "DIVA",
  parameter OUTDIVIDER_MUXB  = "DIVB",
  parameter OUTDIVIDER_MUXC  = "DIVC",
  parameter OUTDIVIDER_MUXD  = "DIVD",
  parameter PLL_LOCK_MODE    = 0,
  parameter PLL_LOCK_DELAY   = 200,
  parameter STDBY_ENABLE     = "DISABLED",
  parameter REFIN_RESET      = "DISABLED",
  parameter SYNC_ENABLE      = "DISABLED",
  parameter INT_LOCK_STICKY  = "ENABLED",
  parameter DPHASE_SOURCE    = "DISABLED",
  parameter PLLRST_ENA       = "DISABLED",
  parameter INTFB_WAKE       = "DISABLED"
) (
  input  logic CLKI,
  input  logic CLKFB,
  input  logic PHASESEL1,
  input  logic PHASESEL0,
  input  logic PHASEDIR,
  input  logic PHASESTEP,
  input  logic PHASELOADREG,
  input  logic STDBY,
  input  logic PLLWAKESYNC,
  input  logic RST,
  input  logic ENCLKOP,
  input  logic ENCLKOS,
  input  logic ENCLKOS2,
  input  logic ENCLKOS3,
  output logic CLKOP,
  output logic CLKOS,
  output logic CLKOS2,
  output logic CLKOS3,
  output logic LOCK,
  output logic INTLOCK,
  output logic REFCLK,
  output logic CLKINTFB
);

  localparam int LOCK_CYCLES = 100;

  // Reference periods that the outputs keep running after the reference
  // stops, before the lock detector drops
  int coast_periods = 8;

  initial
    if (!$value$plusargs("pll_coast=%d", coast_periods))
      coast_periods = 8;

  realtime ref_period = 0.0;
  realtime last_ref   = 0.0;
  realtime origin     = 0.0;
  realtime interval;
  int      ref_edges  = 0;
  logic    running    = 1'b0;
  logic    locked     = 1'b0;
  logic    out_clk [4];

  initial begin
    if (FEEDBK_PATH != "CLKOP" && FEEDBK_PATH != "INT_OP")
      $fatal(1, "EHXPLLL: feedback path %s is not modelled", FEEDBK_PATH);
  end

  function automatic int output_div(int index);
    case (index)
      0:       return CLKOP_DIV;
      1:       return CLKOS_DIV;
      2:       return CLKOS2_DIV;
      default: return CLKOS3_DIV;
    endcase
  endfunction

  // Phase of an output in VCO cycles, zero when CPHASE is DIV - 1
  function automatic real output_phase(int index);
    case (index)
      0:       return real'(CLKOP_CPHASE - CLKOP_DIV + 1) + CLKOP_FPHASE / 8.0;
      1:       return real'(CLKOS_CPHASE - CLKOS_DIV + 1) + CLKOS_FPHASE / 8.0;
      2:       return real'(CLKOS2_CPHASE - CLKOS2_DIV + 1) + CLKOS2_FPHASE / 8.0;
      default: return real'(CLKOS3_CPHASE - CLKOS3_DIV + 1) + CLKOS3_FPHASE / 8.0;
    endcase
  endfunction

  function automatic bit output_enabled(int index);
    case (index)
      0:       return CLKOP_ENABLE == "ENABLED";
      1:       return CLKOS_ENABLE == "ENABLED";
      2:       return CLKOS2_ENABLE == "ENABLED";
      default: return CLKOS3_ENABLE == "ENABLED";
    endcase
  endfunction

  // Track the reference. Outputs start once its period is known and LOCK
  // follows after LOCK_CYCLES edges. A period change of more than 2 ps
  // starts the count again.
  always @(posedge CLKI or posedge RST) begin
    if (RST) begin
      ref_edges = 0;
      running   = 1'b0;
      locked    = 1'b0;
    end else begin
      interval  = $realtime - last_ref;
      last_ref  = $realtime;
      ref_edges = ref_edges + 1;
      if (ref_edges == 2) begin
        ref_period = interval;
        origin     = $realtime;
        running    = 1'b1;
      end else if (ref_edges > 2 && (interval - ref_period > 0.002 || ref_period - interval > 0.002)) begin
        ref_edges = 1;
        running   = 1'b0;
        locked    = 1'b0;
      end
      if (ref_edges == LOCK_CYCLES)
        locked = 1'b1;
    end
  end

  // Drop lock once the reference has been missing for the coast, or with no
  // coast once one reference edge is missing. Looks fall on a grid of eighths
  // of a period, half way between the output edges, so that an edge and a
  // look never fall in one time step. Sleep to the first look past the limit
  // rather than look at every point of the grid, which would cost the
  // simulation a time step each.
  realtime watch_origin;
  realtime watch_limit;
  realtime next_look;

  always begin
    wait (running);
    watch_origin = origin;
    watch_limit  = coast_periods > 0 ? (coast_periods + 0.5) * ref_period : ref_period;
    while (running && origin == watch_origin) begin
      next_look = watch_origin + ($floor((last_ref + watch_limit - watch_origin) / (ref_period / 8.0) + 0.5) + 0.5)
                  * ref_period / 8.0;
      if (next_look <= $realtime)
        next_look = next_look + ref_period / 8.0;
      #(next_look - $realtime);
      if (running && origin == watch_origin && $realtime - last_ref > watch_limit) begin
        ref_edges = 0;
        running   = 1'b0;
        locked    = 1'b0;
      end
    end
  end

  // Generate each output from the reference origin, so no error accumulates.
  // CLKFB, the dynamic phase inputs and the ENCLK enables are ignored, and
  // feedback is taken as delay free.
  for (genvar g = 0; g < 4; g++) begin : outputs
    if (output_enabled(g)) begin : enabled
      realtime start;
      realtime period;
      realtime offset;
      realtime next_edge;
      longint  count;

      always begin
        out_clk[g] = 1'b0;
        wait (running);
        start  = origin;
        period = ref_period * CLKI_DIV / CLKFB_DIV * output_div(g) / CLKOP_DIV;
        offset = (output_phase(g) - output_phase(0)) * ref_period * CLKI_DIV / CLKFB_DIV / CLKOP_DIV;
        while (offset < 0.0)
          offset = offset + period;
        while (offset >= period)
          offset = offset - period;
        count = 0;
        while (running && origin == start) begin
          next_edge = start + offset + count * period / 2.0;
          if (next_edge > $realtime)
            #(next_edge - $realtime);

          // With no coast, give each edge 1 ps late, so that the reference
          // edge of the same instant has been seen, and none once a reference
          // edge is missing. The lock drops a sixteenth of a period later.
          if (coast_periods == 0) begin
            #0.001;
            if ($realtime - last_ref > 0.9 * ref_period)
              wait (!running || origin != start);
          end
          if (running && origin == start) begin
            out_clk[g] = count % 2 == 0;
            count      = count + 1;
          end
        end
      end
    end else begin : disabled
      initial out_clk[g] = 1'b0;
    end
  end

  assign CLKOP    = out_clk[0];
  assign CLKOS    = out_clk[1];
  assign CLKOS2   = out_clk[2];
  assign CLKOS3   = out_clk[3];
  assign LOCK     = locked;
  assign INTLOCK  = locked;
  assign REFCLK   = CLKI;
  assign CLKINTFB = out_clk[0];

endmodule
