# run_control out-of-context timing

Command (target `core-ooc` in `mk/core.mk`, here with the build folder
`build/h_listctl`):

    scripts/ooc_timing.sh run_control 87 build/h_listctl/core/ooc/run_control \
        rtl/common/capture_flop.sv rtl/common/sync_two_flop.sv rtl/core/run_control.sv

Result of the release 1.1 run, nextpnr-ecp5 0.11.1, LFE5U-85F grade 7, static
placer, with `LIST_FLUSH`, the STOP flush, the summed length of merged records
and `RUN_STATUS` bit 9:

    Info: Max frequency for clock 'clk': 117.16 MHz (PASS at 87.00 MHz)
    Info: Max frequency for clock 'clk': 138.05 MHz (PASS at 87.00 MHz)
    Info:               DP16KD:       0/    208     0%
    Info:          MULT18X18D:       0/    156     0%
    Info:           TRELLIS_FF:     831/  83640     0%
    Info:         TRELLIS_COMB:    1484/  83640     1%
    Info:         TRELLIS_RAMW:      31/  10455     0%

The second line is the routed figure. Yosys maps the 16-entry pixel record
queue (123 bits) to 31 TRELLIS_DPR16X4.

## Cause and fix

The unit met 87 MHz in its first run (100.06 MHz, 1,291 TRELLIS_COMB). The
pixel cycle count was then changed to read 1 in the first cycle of a pixel. This
removed the adder that formed the closing length and the `PIX_DWELL - 1`
subtraction at run start. It also lowered the count to 1,217. The timing lines
then moved to the shared `sync_two_flop` cell. The logic is the same, so the
difference between runs 2 and 3 is taken to be placement. No seed sweep was run.

Run 4 cleared the loss flags of pixel 0 at run start. They were missing, and the
smoke test now checks them. It routed at only 88.60 MHz, with 8.75 ns of routing on the
path from the pixel cycle count through the 32-bit dwell compare and the advance
decision into the clock enables of the pixel state. The compare now runs one
cycle ahead against `PIX_DWELL - 1`, latched at START, and its result is
registered (run 5). The subtraction costs about 50 LUTs, and the slack went from
0.2 ns to 4.9 ns.

| Run | Change | Fmax (routed) | TRELLIS_COMB |
|---|---|---|---|
| 1 | first version | 100.06 MHz | 1,291 |
| 2 | pixel cycle count from 1 | 107.19 MHz | 1,217 |
| 3 | shared synchronizer cell | 98.56 MHz | 1,213 |
| 4 | pixel 0 loss flags cleared at run start | 88.60 MHz | 1,222 |
| 5 | dwell compare registered one cycle ahead | 151.56 MHz | 1,273 |
| 6 | release 1.1, flush time scaled by `* 65` | 111.47 MHz | 1,468 |
| 7 | release 1.1, flush time scaled by shift and add | 138.05 MHz | 1,484 |

In run 6 Yosys mapped the scaling of `LIST_FLUSH` by 65 at START to a
MULT18X18D, and the critical path ran from `LIST_FLUSH` through the clamp
compare and the multiplier into `list_flush_cycles` (8.97 ns, 3.50 ns of it in
the multiplier). The product is now written as the clamped value shifted by 6
plus itself, which costs 16 LUTs and no multiplier (run 7).

Release 1.1 adds 154 flops, 128 of them in new registers: two 32-bit cycle
counts, one per bank, for the summed length of a merged record, a 32-bit latch
of the count of the draining bank, the 17-bit `list_flush_cycles`, the 10-bit
`LIST_FLUSH`, four flops of STOP flush state and `RUN_STATUS` bit 9. The other
26 were not traced in the netlist. The critical path of
run 7 again ends at the clock enable of the current bank (7.24 ns, 5.74 ns of it
routing).

## Not checked

The requirements give 1,500 LUTs to run control, pixel timing and ADC setup,
and this unit was to take about 900 of them. At 1,273 in release 1.0 it left
about 230 for the control-side run and SPI logic, and at 1,484 in release 1.1
it leaves about 16. The register read mux (19 registers) and the record queue
(about 190) are the largest parts. Only the default seed was run.
