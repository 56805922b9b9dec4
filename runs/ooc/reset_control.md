# reset_control and spi_master out of context

Both units were placed and routed alone at 87 MHz on every clock with

    make ooc-ctrl
    scripts/ooc_timing.sh reset_control 87 build/ctrl/ooc/reset_control rtl/ctrl/*.sv
    scripts/ooc_timing.sh spi_master 87 build/ctrl/ooc/spi_master rtl/ctrl/*.sv

Both met 87 MHz on every run. Run 2 of `reset_control` follows the adaptation to the
usb FIFOs (one asynchronous `both_reset` per FIFO instead of a reset per side), the
release order of the clock and reset plan (CLKDIVF reset released before ECLKSYNCB
STOP) and the masking of the receiver's held FIFO error for four core cycles after a
restart. Run 3 adds the 256-cycle hold of `adc_lost` after the first sample of a
restart, with an 8-bit counter per ADC in the core clock. Run 4 drops a redundant
timer compare from the release state of the software reset sequencer.

```
reset_control
Info: Max frequency for clock   'usb_clk': 751.88 MHz (PASS at 87.00 MHz)
Info: Max frequency for clock  'core_clk': 301.48 MHz (PASS at 87.00 MHz)
Info: Max frequency for clock 'rx_clk[1]': 745.16 MHz (PASS at 87.00 MHz)
Info: Max frequency for clock 'rx_clk[0]': 743.49 MHz (PASS at 87.00 MHz)
Info: Max frequency for clock  'ctrl_clk': 196.66 MHz (PASS at 87.00 MHz)
Info: Max delay posedge core_clk  -> posedge ctrl_clk : 0.90 ns
Info: Max delay posedge ctrl_clk  -> posedge core_clk : 2.33 ns
Info: Max delay posedge ctrl_clk  -> posedge rx_clk[0]: 1.38 ns
Info: Max delay posedge ctrl_clk  -> posedge rx_clk[1]: 1.33 ns
Info: Max delay posedge ctrl_clk  -> posedge usb_clk  : 2.27 ns
Info: Max delay posedge rx_clk[0] -> posedge ctrl_clk : 1.06 ns
Info: Max delay posedge rx_clk[1] -> posedge ctrl_clk : 1.09 ns
Info: Max delay posedge usb_clk   -> posedge ctrl_clk : 1.05 ns
Info:          TRELLIS_FF:     266/  83640     0%
Info:        TRELLIS_COMB:     475/  83640     0%
Info:     Total LUT4s:       441/83640     0%

spi_master
Info: Max frequency for clock 'clk': 273.00 MHz (PASS at 87.00 MHz)
Info:          TRELLIS_FF:      89/  83640     0%
Info:        TRELLIS_COMB:     127/  83640     0%
Info:     Total LUT4s:       121/83640     0%
```

| Unit | Run | ctrl_clk | core_clk | TRELLIS_COMB | FF | EBR | MULT |
|---|---|---|---|---|---|---|---|
| reset_control | 1 | 190.48 MHz | 614.63 MHz | 423 | 250 | 0 | 0 |
| reset_control | 2 | 182.88 MHz | 599.16 MHz | 431 | 246 | 0 | 0 |
| reset_control | 3 | 206.19 MHz | 291.55 MHz | 490 | 266 | 0 | 0 |
| reset_control | 4 | 196.66 MHz | 301.48 MHz | 475 | 266 | 0 | 0 |
| spi_master | 1 | 273.00 MHz | | 127 | 89 | 0 | 0 |

Yosys maps run 4 of `reset_control` to 329 LUT4 and 56 CCU2C, and `spi_master` to 115
LUT4 and 3 CCU2C. No memory is inferred in either unit.

In run 3 the control critical path ran from the lost flag of ADC A's realignment
through its state decode into a timer compare, and the core path was the carry chain
of the 256-cycle counter.

The two units use 441 + 121 = 562 LUT4 of the requirements' 1,500 LUTs for run
control, pixel timing and ADC setup. The rest of that figure goes to `run_control` in
the core.

Not checked here: the paths into the asynchronous presets of the reset synchronizers
and the ECLKSYNCB and CLKDIVF controls are not timed, and the primitives are not part
of this run. The cross-clock delays are from this placement alone and must be checked
again in the full image.
