# reply_fifo out-of-context timing

Command (target `usb-ooc` in `mk/usb.mk`):

    scripts/ooc_timing.sh reply_fifo 133 build/usb/ooc/reply_fifo \
        rtl/usb/reply_fifo.sv rtl/usb/packet_fifo.sv rtl/usb/dual_clock_fifo.sv \
        rtl/usb/pointer_sync.sv rtl/usb/fifo_reset_sync.sv

The unit is `packet_fifo`, written in the ctrl clock and read in the usb clock.
The script gives every clock one target, so the ctrl side is timed at
133 MHz, above its own 87 MHz target. Result, nextpnr-ecp5 0.11, LFE5U-85F
grade 7, static placer, on the RTL of commit 39aaaf8
(`make BUILD=build/h_usb build/h_usb/usb/ooc/reply_fifo.ok`):

    Info: Max frequency for clock  'usb_clk': 165.56 MHz (PASS at 133.00 MHz)
    Info: Max frequency for clock 'ctrl_clk': 159.16 MHz (PASS at 133.00 MHz)
    Info: Max frequency for clock  'usb_clk': 165.04 MHz (PASS at 133.00 MHz)
    Info: Max frequency for clock 'ctrl_clk': 172.00 MHz (PASS at 133.00 MHz)
    Info:               DP16KD:       1/    208     0%
    Info:           TRELLIS_FF:     274/  83640     0%
    Info:         TRELLIS_COMB:     353/  83640     0%
    Info:         TRELLIS_RAMW:       0/  10455     0%

The last two Fmax lines are the routed figures. Yosys reports 223 LUT4, 46
CCU2C, 274 TRELLIS_FF and 1 DP16KD (512 x 33).

The unit met its target on its first run.

The first version published a reply at a last flag from the writer.
`reg_master` gives no such flag, so the write side now counts the words of
each reply from its `LENGTH` field (`LENGTH_END` set), which added a 10-bit
word counter.

In the whole image, seed 2 missed the usb clock at 79.29 MHz on a path from
the bridge's pop through the first-word and fetch logic into the clock enable
of this FIFO's block RAM. Run 3 reads the block RAM one word ahead in
`dual_clock_fifo`, from a registered count of three queue slots and the word
in flight, so the pop moves only the head index, the counts and, a cycle
later, the read pointer. The routed usb critical path is now the block RAM
output into a queue slot (5.05 ns clock to output, 1.01 ns of routing). The
fan-out of `usb_ready`, traced through the combinational cells of the
synthesized netlist with a throwaway script, ends at 7 flop pins and no
DP16KD pin, against 62 flop clock enables, 3 data inputs and the DP16KD
`CEB` on the RTL of commit 9738f6b.

| Run | Change | usb / ctrl Fmax (routed) | TRELLIS_COMB |
|---|---|---|---|
| 1 | end of a reply from a last flag | 167.20 / 175.53 MHz | 221 |
| 2 | end of a reply from `LENGTH` | 166.67 / 167.90 MHz | 273 |
| 3 | read decided one word ahead, three queue slots | 165.04 / 172.00 MHz | 353 |

Worst cross-domain paths: `fifo.ring.publish_gray` to `fifo.ring.write_pointer_sync.meta` 1.29 ns, `fifo.ring.read_gray` to
`fifo.ring.read_pointer_sync.meta` 1.12 ns.

## Rerun for release 1.1

The unit was run again with `make usb-ooc USB_BUILD=build/h_usb` on the
working tree of the framer change (input queues and registered push in
`usb_bridge`), on top of commit 01a44aa. Its own RTL did not change, and the
Fmax, utilization and cross-domain figures above came out the same.
`usb_ready` now comes from a register of the bridge's input queue. The paths
between this FIFO and the bridge are timed in the `usb_domain` run, which is
recorded with `usb_bridge`.
