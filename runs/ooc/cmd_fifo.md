# cmd_fifo out-of-context timing

Command (target `usb-ooc` in `mk/usb.mk`):

    scripts/ooc_timing.sh cmd_fifo 133 build/usb/ooc/cmd_fifo \
        rtl/usb/cmd_fifo.sv rtl/usb/packet_fifo.sv rtl/usb/dual_clock_fifo.sv \
        rtl/usb/pointer_sync.sv rtl/usb/fifo_reset_sync.sv

The unit is `packet_fifo`, written in the usb clock and read in the ctrl clock.
The script gives every clock one target, so the ctrl side is timed at
133 MHz, above its own 87 MHz target. Result, nextpnr-ecp5 0.11, LFE5U-85F
grade 7, static placer, on the RTL of commit 39aaaf8
(`make BUILD=build/h_usb build/h_usb/usb/ooc/cmd_fifo.ok`):

    Info: Max frequency for clock  'usb_clk': 194.10 MHz (PASS at 133.00 MHz)
    Info: Max frequency for clock 'ctrl_clk': 165.56 MHz (PASS at 133.00 MHz)
    Info: Max frequency for clock  'usb_clk': 171.94 MHz (PASS at 133.00 MHz)
    Info: Max frequency for clock 'ctrl_clk': 166.36 MHz (PASS at 133.00 MHz)
    Info:               DP16KD:       1/    208     0%
    Info:           TRELLIS_FF:     246/  83640     0%
    Info:         TRELLIS_COMB:     272/  83640     0%
    Info:         TRELLIS_RAMW:       0/  10455     0%

The last two Fmax lines are the routed figures. Yosys reports 190 LUT4, 28
CCU2C, 246 TRELLIS_FF and 1 DP16KD (512 x 33).

The unit met its target on its first run.

The first version also dropped the words of a cut command after a ctrl
reset. `reg_master` does that itself and counts them for `COMMAND_DISCARD`,
so the FIFO now leaves them to it (`READ_DISCARD` cleared), which removed
the discard counter.

Run 3 moves the storage and read side into `dual_clock_fifo`, shared with
the other FIFOs. Its block RAM read is decided one word ahead from a
registered count of three queue slots, and `ctrl_ready` reaches 7 flop pins
and no DP16KD pin (traced through the synthesized netlist with a throwaway
script).

| Run | Change | usb / ctrl Fmax (routed) | TRELLIS_COMB |
|---|---|---|---|
| 1 | reader drops words after its reset | 156.37 / 161.47 MHz | 221 |
| 2 | words left to `reg_master` | 173.58 / 167.20 MHz | 196 |
| 3 | read decided one word ahead, three queue slots | 171.94 / 166.36 MHz | 272 |

Worst cross-domain paths: `fifo.ring.publish_gray` to `fifo.ring.write_pointer_sync.meta` 1.11 ns, `fifo.ring.read_gray` to
`fifo.ring.read_pointer_sync.meta` 1.33 ns.

## Rerun for release 1.1

The unit was run again with `make usb-ooc USB_BUILD=build/h_usb` on the
working tree of the framer change (input queues and registered push in
`usb_bridge`), on top of commit 01a44aa. Its own RTL did not change, and the
Fmax, utilization and cross-domain figures above came out the same.
