# upstream_fifo out-of-context timing

Command (target `usb-ooc` in `mk/usb.mk`):

    scripts/ooc_timing.sh upstream_fifo 133 build/usb/ooc/upstream_fifo \
        rtl/usb/upstream_fifo.sv rtl/usb/dual_clock_fifo.sv rtl/usb/pointer_sync.sv \
        rtl/usb/fifo_reset_sync.sv

The script gives every clock one target, so the core side is timed at
133 MHz, above its own 87 MHz target. Result, nextpnr-ecp5 0.11, LFE5U-85F
grade 7, static placer, on the RTL of commit 39aaaf8
(`make BUILD=build/h_usb build/h_usb/usb/ooc/upstream_fifo.ok`):

    Info: Max frequency for clock 'core_clk': 213.22 MHz (PASS at 133.00 MHz)
    Info: Max frequency for clock  'usb_clk': 161.76 MHz (PASS at 133.00 MHz)
    Info: Max frequency for clock 'core_clk': 214.82 MHz (PASS at 133.00 MHz)
    Info: Max frequency for clock  'usb_clk': 162.26 MHz (PASS at 133.00 MHz)
    Info:               DP16KD:       2/    208     0%
    Info:           TRELLIS_FF:     282/  83640     0%
    Info:         TRELLIS_COMB:     353/  83640     0%
    Info:         TRELLIS_RAMW:       0/  10455     0%

The last two Fmax lines are the routed figures. Yosys reports 275 LUT4, 28
CCU2C, 282 TRELLIS_FF and 2 DP16KD (512 x 67).

## Cause and fix

The first run failed at 109.08 MHz on the usb clock. The block RAM output has
a clock-to-output delay of 5.05 ns, and it fed the restart test and the half
select of the output word. The RAM output was then made to feed only the D
inputs of a held entry register, and the half select, marks and restart test
read that register.

Out of context the unit met its target, but in the whole image seeds 2 and
4 missed the usb clock (79.29 and 90.16 MHz) on paths from the bridge's
pop decision into the clock enables of the block RAM and of the 67-bit held
entry. The read side now lives in `dual_clock_fifo`. It reads the block RAM
one entry ahead from a registered count of the two queue slots and the entry
in flight, so the pop moves only the head index, the counts, the half select
and, a cycle later, the read pointer.

| Run | Change | usb_clk Fmax (routed) | FF | COMB |
|---|---|---|---|---|
| 1 | logic on the block RAM output | 109.08 MHz (FAIL) | | |
| 2 | held entry register after the block RAM | 160.98 MHz | 211 | 277 |
| 3 | read decided one entry ahead, two queue slots | 162.26 MHz | 282 | 353 |

The routed usb critical path of run 3 is the block RAM output into a queue
slot (`ring.memory.0.1.DOB11` to `ring.slots`, 5.05 ns clock to output and
1.12 ns of routing), so no logic follows the block RAM.

An out-of-context run does not time paths from the `usb_ready` input, so the
fan-out of `usb_ready` was traced through the combinational cells of the
synthesized netlist (a throwaway script, not in the repository). It ends at
7 flop pins (2 clock enables, 5 data inputs) and at no DP16KD pin. The same
trace on the RTL of commit 9738f6b ends at 99 flop clock enables, 1 flop reset,
3 data inputs and 2 DP16KD `CEB` pins.

Worst cross-domain paths: `ring.publish_gray` to `ring.write_pointer_sync.meta`
1.09 ns, `ring.read_gray` to `ring.read_pointer_sync.meta` 1.17 ns.

## Not checked

The path from the core reset to `writer_reset_meta` starts at a top-level
port here and is not reported.

## Rerun for release 1.1

The unit was run again with `make usb-ooc USB_BUILD=build/h_usb` on the
working tree of the framer change (input queues and registered push in
`usb_bridge`), on top of commit 01a44aa. Its own RTL did not change, and the
Fmax, utilization and cross-domain figures above came out the same.
`usb_ready` now comes from a register of the bridge's input queue. The paths
between this FIFO and the bridge are timed in the `usb_domain` run, which is
recorded with `usb_bridge`.
