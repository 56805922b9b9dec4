# adc_receiver out of context

The receiver was placed and routed alone at 87 MHz on every clock with

    make ooc-receiver
    scripts/ooc_timing.sh adc_receiver 87 build/receiver/ooc rtl/common/capture_flop.sv \
        rtl/common/sync_two_flop.sv rtl/common/gray_encode.sv rtl/common/gray_decode.sv \
        rtl/receiver/adc_receiver.sv

It met 87 MHz on the first run. The second run followed a change for latency, not timing: the fabric register behind the gearbox outputs was removed, because the IDDR71B outputs are already registered in the I/O cell, and this took one receive cycle off the sample latency.

```
Info: Max frequency for clock 'core_clk': 137.91 MHz (PASS at 87.00 MHz)
Info: Max frequency for clock   'rx_clk': 239.06 MHz (PASS at 87.00 MHz)
Info: Max delay posedge core_180_clk -> posedge core_clk    : 1.57 ns
Info: Max delay posedge rx_clk       -> posedge core_180_clk: 1.30 ns
Info: Max delay posedge rx_clk       -> posedge core_clk    : 3.41 ns
Info:          TRELLIS_FF:     247/  83640     0%
Info:        TRELLIS_COMB:     555/  83640     0%
Info:        TRELLIS_RAMW:      28/  10455     0%
Info:     Total LUT4s:       513/83640     0%   (229 logic, 116 carry, 112 RAM, 56 RAMW)
```

| Run | Gearbox register | core_clk | rx_clk | LUT4 (yosys) | CCU2C | TRELLIS_DPR16X4 | FF | EBR | MULT |
|---|---|---|---|---|---|---|---|---|---|
| 1 | yes | 142.47 MHz | 185.22 MHz | 236 | 58 | 28 | 310 | 0 | 0 |
| 2 | no | 137.91 MHz | 239.06 MHz | 229 | 58 | 28 | 247 | 0 | 0 |

The core critical path runs from a phase detector miss counter through its saturating add and the nonzero test of the selected count into `phase_warning` (7.25 ns of the 11.49 ns period). The receive critical path is the frame error age compare into `loss`. Both sample memories (8 x 56 FIFO, 8 x 56 delay line) map to 14 TRELLIS_DPR16X4 each, as intended.

The receiver uses 513 LUT4 against the requirements' figure of about 1,000 for one ADC receiver (2,000 for eight channels).

Not checked here: nextpnr does not relate core_180_clk to core_clk in an out-of-context run, so the half-cycle retiming path from the core_180 capture flops is reported only as a cross-clock delay (1.57 ns against a half period of 7.69 ns at 65 MHz). The rx to core delays cover the Gray pointer capture and the asynchronous read of the FIFO memory and must stay well inside one core cycle in the full design. The IDDR71B to fabric path is not part of this run because the gearbox sits in the platform wrapper.
