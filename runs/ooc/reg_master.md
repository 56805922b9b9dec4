# reg_master and reg_handshake out of context

Both units were placed and routed alone at 87 MHz on every clock with

    make ooc-ctrl
    scripts/ooc_timing.sh reg_master 87 build/ctrl/ooc/reg_master rtl/ctrl/*.sv
    scripts/ooc_timing.sh reg_handshake 87 build/ctrl/ooc/reg_handshake rtl/ctrl/*.sv

Both met 87 MHz on every run. The changes between runs were made for function and
area, not for timing. Run 2 of `reg_master` gates `cmd_ready` while the reader is in
reset, so that a command FIFO never loses a word to a reader held in reset, and drops
the separate link reset, because the usb FIFOs handle a cut packet themselves. Run 3
narrows the reply length arithmetic to 9 bits and the per-reset discard count to 16
bits, saturating at 65,535 like the discard counts of the usb side. `CMD_DISCARDS`
stays 32 bits. Run 2 of `reg_handshake` adds the first synchronizer stage of the
closed view to the release condition of the target freeze.

```
reg_master
Info: Max frequency for clock 'clk': 176.46 MHz (PASS at 87.00 MHz)
Info:          TRELLIS_FF:     328/  83640     0%
Info:        TRELLIS_COMB:     695/  83640     0%
Info:     Total LUT4s:       665/83640     0%

reg_handshake
Info: Max frequency for clock  'tgt_clk': 258.87 MHz (PASS at 87.00 MHz)
Info: Max frequency for clock 'ctrl_clk': 167.87 MHz (PASS at 87.00 MHz)
Info: Max delay posedge ctrl_clk -> posedge tgt_clk : 1.98 ns
Info: Max delay posedge tgt_clk  -> posedge ctrl_clk: 3.12 ns
Info:          TRELLIS_FF:     216/  83640     0%
Info:        TRELLIS_COMB:     127/  83640     0%
Info:     Total LUT4s:       117/83640     0%
```

| Unit | Run | ctrl_clk | tgt_clk | TRELLIS_COMB | FF | EBR | MULT |
|---|---|---|---|---|---|---|---|
| reg_master | 1 | 166.14 MHz | | 759 | 344 | 0 | 0 |
| reg_master | 2 | 186.29 MHz | | 748 | 344 | 0 | 0 |
| reg_master | 3 | 176.46 MHz | | 695 | 328 | 0 | 0 |
| reg_handshake | 1 | 180.31 MHz | 263.71 MHz | 126 | 216 | 0 | 0 |
| reg_handshake | 2 | 167.87 MHz | 258.87 MHz | 127 | 216 | 0 | 0 |

Yosys maps run 3 of `reg_master` to 539 LUT4 and 63 CCU2C, and `reg_handshake` to 85
LUT4 and 16 CCU2C. No memory is inferred in either unit.

The `reg_master` critical path runs from `bus_addr` through the address routing into
the answer select and the enable of `bus_write` (3.4 ns of logic and routing before
the last stage). The `reg_handshake` control path runs from the request flag through
the 16-bit timeout compare into the position enable.

The register bus uses 665 + 3 x 117 = 1,016 LUT4. The requirements give 2,000 LUTs to
the bridge and the register bus together, and the usb units take 1,318 logic cells of
that (their design document), so the two together are over the figure by about a
fifth. Most of `reg_master` goes to the three 32-bit
and 16-bit saturating counters, the reply word select and the answer select of six
sources. Each handshake holds a 49-bit request and a 36-bit answer on each side of the
crossing and its own 16-bit timer.

Not checked here: the cross-clock delays are the worst paths of this placement alone
and must be checked again in the full image against one target period (15.38 ns). The
held request and answer are read two or more cycles after they last changed, so any
routed delay below one period of the faster clock is enough.
