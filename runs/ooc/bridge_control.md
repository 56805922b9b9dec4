# bridge_control out-of-context timing

Command (target `usb-ooc` in `mk/usb.mk`):

    scripts/ooc_timing.sh bridge_control 87 build/usb/ooc/bridge_control rtl/usb/bridge_control.sv

Result, nextpnr-ecp5 0.11, LFE5U-85F grade 7, static placer:

    Info: Max frequency for clock 'clk': 423.37 MHz (PASS at 87.00 MHz)
    Info: Max frequency for clock 'clk': 336.13 MHz (PASS at 87.00 MHz)
    Info:           TRELLIS_FF:      17/  83640     0%
    Info:         TRELLIS_COMB:      29/  83640     0%

The unit is a 16-bit counter that holds the bridge reset, and met its
target on the first run.

## Rerun for release 1.1

The unit was run again with `make usb-ooc USB_BUILD=build/h_usb` on the
working tree of the framer change (input queues and registered push in
`usb_bridge`), on top of commit 01a44aa. Its own RTL did not change, and the
Fmax and utilization figures above came out the same.
