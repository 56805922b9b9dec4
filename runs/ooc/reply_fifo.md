# reply_fifo out-of-context timing

Command (target `usb-ooc` in `mk/usb.mk`):

    scripts/ooc_timing.sh reply_fifo 133 build/usb/ooc/reply_fifo \
        rtl/usb/reply_fifo.sv rtl/usb/packet_fifo.sv rtl/usb/pointer_sync.sv rtl/usb/fifo_reset_sync.sv

The unit is `packet_fifo`, written in the ctrl clock and read in the usb clock.
The script gives every clock one target, so the ctrl side is timed at
133 MHz, above its own 87 MHz target. Result, nextpnr-ecp5 0.11, LFE5U-85F
grade 7, static placer:

    Info: Max frequency for clock  'usb_clk': 169.55 MHz (PASS at 133.00 MHz)
    Info: Max frequency for clock 'ctrl_clk': 155.96 MHz (PASS at 133.00 MHz)
    Info: Max frequency for clock  'usb_clk': 166.67 MHz (PASS at 133.00 MHz)
    Info: Max frequency for clock 'ctrl_clk': 167.90 MHz (PASS at 133.00 MHz)
    Info:               DP16KD:       1/    208     0%
    Info:           TRELLIS_FF:     200/  83640     0%
    Info:         TRELLIS_COMB:     273/  83640     0%
    Info:         TRELLIS_RAMW:       0/  10455     0%

The last two Fmax lines are the routed figures. Yosys reports 143 LUT4, 46
CCU2C, 200 TRELLIS_FF and 1 DP16KD (512 x 33).

The unit met its target on its first run. The block RAM output feeds only
the output word register, so no logic follows its 5.05 ns clock-to-output.

The first version published a reply at a last flag from the writer.
`reg_master` gives no such flag, so the write side now counts the words of
each reply from its `LENGTH` field (`LENGTH_END` set), which added a 10-bit
word counter.

| Run | Change | usb / ctrl Fmax (routed) | TRELLIS_COMB |
|---|---|---|---|
| 1 | end of a reply from a last flag | 167.20 / 175.53 MHz | 221 |
| 2 | end of a reply from `LENGTH` | 166.67 / 167.90 MHz | 273 |

Worst cross-domain paths: `publish_gray` to `write_pointer_sync.meta` 1.07 ns, `read_gray` to
`read_pointer_sync.meta` 1.29 ns.
