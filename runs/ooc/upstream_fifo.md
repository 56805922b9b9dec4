# upstream_fifo out-of-context timing

Command (target `usb-ooc` in `mk/usb.mk`):

    scripts/ooc_timing.sh upstream_fifo 133 build/usb/ooc/upstream_fifo \
        rtl/usb/upstream_fifo.sv rtl/usb/pointer_sync.sv rtl/usb/fifo_reset_sync.sv

The script gives every clock one target, so the core side is timed at
133 MHz, above its own 87 MHz target. Result, nextpnr-ecp5 0.11, LFE5U-85F
grade 7, static placer:

    Info: Max frequency for clock  'usb_clk': 165.56 MHz (PASS at 133.00 MHz)
    Info: Max frequency for clock 'core_clk': 205.00 MHz (PASS at 133.00 MHz)
    Info: Max frequency for clock  'usb_clk': 160.98 MHz (PASS at 133.00 MHz)
    Info: Max frequency for clock 'core_clk': 202.18 MHz (PASS at 133.00 MHz)
    Info:               DP16KD:       2/    208     0%
    Info:           TRELLIS_FF:     211/  83640     0%
    Info:         TRELLIS_COMB:     277/  83640     0%
    Info:         TRELLIS_RAMW:       0/  10455     0%

The last two Fmax lines are the routed figures. Yosys reports 199 LUT4, 28
CCU2C, 211 TRELLIS_FF and 2 DP16KD (512 x 67).

## Cause and fix

The first run failed at 109.08 MHz on the usb clock. The block RAM output has
a clock-to-output delay of 5.05 ns, and it fed the restart test and the half
select of the output word. The RAM output now feeds only the D inputs of a
held entry register, and the half select, marks and restart test read that
register.

| Run | Change | usb_clk Fmax (routed) |
|---|---|---|
| 1 | logic on the block RAM output | 109.08 MHz (FAIL) |
| 2 | held entry register after the block RAM | 160.98 MHz |

Worst cross-domain paths: `write_gray` to `write_pointer_sync.meta` 1.09 ns,
`read_gray` to `read_pointer_sync.meta` 1.29 ns.

## Not checked

The path from the core reset to `writer_reset_meta` starts at a top-level
port here and is not reported.
