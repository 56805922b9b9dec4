# adc_receiver out of context

The receiver was placed and routed alone at 87 MHz on every clock with

    make ooc-receiver
    scripts/ooc_timing.sh adc_receiver 87 build/receiver/ooc rtl/common/capture_flop.sv \
        rtl/common/sync_two_flop.sv rtl/common/gray_encode.sv rtl/common/gray_decode.sv \
        rtl/receiver/adc_receiver.sv

It met 87 MHz on the first run. The second run followed a change for latency, not timing: the fabric register behind the gearbox outputs was removed, because the IDDR71B outputs are already registered in the I/O cell, and this took one receive cycle off the sample latency.

Runs 3 and 4 followed the move of the phase detector to four samples a quarter period apart (core rising, core_90 rising, core_180 rising, core_90 falling), with four saturating vote counters and the winning quadrant picked at the end of each 4,096-cycle window. Run 3 met 87 MHz, but the core clock fell to 113.10 MHz. Its critical path ran from the latched window votes through two 12-bit compares in series and the winner mux into `phase_votes` (8.84 ns). The pick is now split over two cycles, pair winners first and then the two pair winners, which costs 28 flops and one cycle of result latency once per window. Run 4 is the result below.

```
Info: Max frequency for clock 'core_clk': 167.59 MHz (PASS at 87.00 MHz)
Info: Max frequency for clock   'rx_clk': 202.80 MHz (PASS at 87.00 MHz)
Info: Max delay posedge core_180_clk -> posedge core_clk    : 1.39 ns
Info: Max delay posedge core_90_clk  -> posedge core_clk    : 1.05 ns
Info: Max delay negedge core_90_clk  -> posedge core_clk    : 1.13 ns
Info: Max delay posedge rx_clk       -> posedge core_180_clk: 1.13 ns
Info: Max delay posedge rx_clk       -> posedge core_90_clk : 1.08 ns
Info: Max delay posedge rx_clk       -> negedge core_90_clk : 1.06 ns
Info: Max delay posedge rx_clk       -> posedge core_clk    : 3.33 ns
Info:          TRELLIS_FF:     349/  83640     0%
Info:        TRELLIS_COMB:     715/  83640     0%
Info:        TRELLIS_RAMW:      28/  10455     0%
Info:     Total LUT4s:       657/83640     0%   (325 logic, 164 carry, 112 RAM, 56 RAMW)
```

| Run | Detector | core_clk | rx_clk | LUT4 (yosys) | CCU2C | TRELLIS_DPR16X4 | FF | EBR | MULT |
|---|---|---|---|---|---|---|---|---|---|
| 1 | misses on core and core_180 | 142.47 MHz | 185.22 MHz | 236 | 58 | 28 | 310 | 0 | 0 |
| 2 | misses on core and core_180 | 137.91 MHz | 239.06 MHz | 229 | 58 | 28 | 247 | 0 | 0 |
| 3 | quadrants, one-cycle pick | 113.10 MHz | 229.94 MHz | 333 | 82 | 28 | 320 | 0 | 0 |
| 4 | quadrants, two-cycle pick | 167.59 MHz | 202.80 MHz | 325 | 82 | 28 | 349 | 0 | 0 |

The core critical path is now the saturating vote counter, from a count through the all-ones test, the 12-bit add and the restart mux (5.97 ns of the 11.49 ns period). The receive critical path runs from the alignment state through the frame error logic into a clock enable (4.93 ns). The receive figure moves between runs with placement only, since the receive logic did not change after run 2. Both sample memories (8 x 56 FIFO, 8 x 56 delay line) map to 14 TRELLIS_DPR16X4 each, as intended. Yosys puts the 270-degree sample flop on core_90 with its clock inverted in the slice (`CLKMUX` set to `INV`), so no LUT sits in that clock path.

The receiver uses 657 LUT4 against the requirements' figure of about 1,000 for one ADC receiver (2,000 for eight channels).

Not checked here: nextpnr does not relate core_90_clk and core_180_clk to core_clk in an out-of-context run, so the retiming paths of the detector samples appear only as cross-clock delays. The tightest is from the falling edge of core_90 to core, 1.13 ns against a quarter period of 3.85 ns at 65 MHz. The core_180 paths (1.39 ns) have half a period, 7.69 ns. The rx to core delays cover the Gray pointer capture and the asynchronous read of the FIFO memory and must stay well inside one core cycle in the full design. The IDDR71B to fabric path is not part of this run because the gearbox sits in the platform wrapper.
