# dual_clock_fifo out-of-context timing

Command (target `usb-ooc` in `mk/usb.mk`):

    scripts/ooc_timing.sh dual_clock_fifo 133 build/usb/ooc/dual_clock_fifo \
        rtl/usb/dual_clock_fifo.sv rtl/usb/pointer_sync.sv rtl/usb/fifo_reset_sync.sv

The module is timed with its default parameters (33-bit entries, 512 deep,
three queue slots, discard after a read reset), which are those of
`reply_fifo`. Result, nextpnr-ecp5 0.11, LFE5U-85F grade 7, static placer, on
the RTL of commit 39aaaf8
(`make BUILD=build/h_usb build/h_usb/usb/ooc/dual_clock_fifo.ok`):

    Info: Max frequency for clock 'write_clk': 298.86 MHz (PASS at 133.00 MHz)
    Info: Max frequency for clock  'read_clk': 165.56 MHz (PASS at 133.00 MHz)
    Info: Max frequency for clock 'write_clk': 257.86 MHz (PASS at 133.00 MHz)
    Info: Max frequency for clock  'read_clk': 165.26 MHz (PASS at 133.00 MHz)
    Info:               DP16KD:       1/    208     0%
    Info:           TRELLIS_FF:     241/  83640     0%
    Info:         TRELLIS_COMB:     222/  83640     0%
    Info:         TRELLIS_RAMW:       0/  10455     0%

The last two Fmax lines are the routed figures. Yosys reports 158 LUT4, 23
CCU2C, 241 TRELLIS_FF and 1 DP16KD. The module met its target on its first
run. The routed read critical path is the block RAM output into a queue slot
(`memory.0.0.DOA11` to `slots`, 4.85 ns clock to output, 1.20 ns of routing).

The module holds what `packet_fifo` and `upstream_fifo` had each written for
themselves: the block RAM, both reset synchronizers, the Gray pointer crossing
in both directions, the published write pointer, the prefetch and reload of
the read side, the read pointer and the discard count. Its block RAM read is
decided from registered state only, so the consumer's ready reaches no block
RAM clock enable and no wide register enable.

## Not checked

The write side here is only the memory port and the published pointer. The
write rules of each FIFO are timed in its own record.

## Rerun for release 1.1

The unit was run again with `make usb-ooc USB_BUILD=build/h_usb` on the
working tree of the framer change (input queues and registered push in
`usb_bridge`), on top of commit 01a44aa. Its own RTL did not change, and the
Fmax, utilization and cross-domain figures above came out the same.
