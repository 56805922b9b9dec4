# cmd_fifo out-of-context timing

Command (target `usb-ooc` in `mk/usb.mk`):

    scripts/ooc_timing.sh cmd_fifo 133 build/usb/ooc/cmd_fifo \
        rtl/usb/cmd_fifo.sv rtl/usb/packet_fifo.sv rtl/usb/pointer_sync.sv rtl/usb/fifo_reset_sync.sv

The unit is `packet_fifo`, written in the usb clock and read in the ctrl clock.
The script gives every clock one target, so the ctrl side is timed at
133 MHz, above its own 87 MHz target. Result, nextpnr-ecp5 0.11, LFE5U-85F
grade 7, static placer:

    Info: Max frequency for clock  'usb_clk': 173.07 MHz (PASS at 133.00 MHz)
    Info: Max frequency for clock 'ctrl_clk': 161.76 MHz (PASS at 133.00 MHz)
    Info: Max frequency for clock  'usb_clk': 173.58 MHz (PASS at 133.00 MHz)
    Info: Max frequency for clock 'ctrl_clk': 167.20 MHz (PASS at 133.00 MHz)
    Info:               DP16KD:       1/    208     0%
    Info:           TRELLIS_FF:     172/  83640     0%
    Info:         TRELLIS_COMB:     196/  83640     0%
    Info:         TRELLIS_RAMW:       0/  10455     0%

The last two Fmax lines are the routed figures. Yosys reports 114 LUT4, 28
CCU2C, 172 TRELLIS_FF and 1 DP16KD (512 x 33).

The unit met its target on its first run. The block RAM output feeds only
the output word register, so no logic follows its 5.05 ns clock-to-output.

The first version also dropped the words of a cut command after a ctrl
reset. `reg_master` does that itself and counts them for `COMMAND_DISCARD`,
so the FIFO now leaves them to it (`READ_DISCARD` cleared), which removed
the discard counter.

| Run | Change | usb / ctrl Fmax (routed) | TRELLIS_COMB |
|---|---|---|---|
| 1 | reader drops words after its reset | 156.37 / 161.47 MHz | 221 |
| 2 | words left to `reg_master` | 173.58 / 167.20 MHz | 196 |

Worst cross-domain paths: `publish_gray` to `write_pointer_sync.meta` 1.13 ns, `read_gray` to
`read_pointer_sync.meta` 1.17 ns.
