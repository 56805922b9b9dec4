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

## Release 1.2: SCA windows

Release 1.2 adds the `PIX_CTRL.SCA` latch, the 16 `SCA_WINDOW` registers with their
refusal during a run, the window copy of the start phase and the window loss flag of
the draining bank. Runs 8 to 11 used the command above with the build folder
`build/h_core`, on the uncommitted working tree of commit 52cff0f. Run 11:

    Info: Max frequency for clock 'clk': 121.20 MHz (PASS at 87.00 MHz)
    Info: Max frequency for clock 'clk': 139.04 MHz (PASS at 87.00 MHz)
    Info:           TRELLIS_FF:     868/  83640     1%
    Info:         TRELLIS_COMB:    1605/  83640     1%
    Info:         TRELLIS_RAMW:      37/  10455     0%

| Run | Change | Fmax (routed) | TRELLIS_COMB | TRELLIS_FF |
|---|---|---|---|---|
| 8 | release 1.1 RTL, repeated on this machine | 138.05 MHz | 1,484 | 831 |
| 9 | SCA windows in flops | 152.63 MHz | 1,913 | 1,252 |
| 10 | SCA windows in LUT RAM, one written flag per window | 143.95 MHz | 1,706 | 884 |
| 11 | SCA windows written off by the clear after reset | 139.04 MHz | 1,605 | 868 |

Run 10 read a window that had not been written since the reset as off through a
16-to-1 flag multiplexer on the shared read address and a mask of 24 bits, which cost
103 LUT4 in Yosys. LUT RAM keeps its contents through a reset, so run 11 writes every
window off through the RAM write port during the 4,096-cycle clear after a core reset,
when `core_regs` refuses every access anyway. The smoke test now writes window 6,
resets the core and reads every window back as off. The critical path of run 11 ends
at a clock enable behind `running` (7.19 ns, 5.69 ns of it routing).

### Where the LUTs go

The count below comes from the Yosys netlist of run 11 (`synth_ecp5 -nowidelut`).
Each LUT4 was followed forward through logic to the flops, LUT RAM or outputs that it
feeds and shared out equally between their blocks. Carry cells keep their source line.

| Block | LUT4 | CCU2C |
|---|---|---|
| Register read multiplexer and answer (328 readable bits) | 274 | 0 |
| Markers: two slots and the output register | 139 | 28 |
| Open pixel: number, cycle count, start time, loss flags, `tag_bank` | 96 | 32 |
| Bank cycle counts, their latch and the record length select | 98 | 32 |
| Register writes | 61 | 0 |
| Pixel advance: dwell compare, spacing and waiting count | 51 | 12 |
| Bank hold and drain | 44 | 12 |
| Run parameters: dwell minimum and flush scaling at START | 41 | 34 |
| SCA windows: RAM write port and start copy | 43 | 3 |
| Timestamp and sync count | 34 | 8 |
| Record queue pointers and read side | 33 | 0 |
| Run sequence, output stretch, STOP flush, late flag, the rest | 51 | 9 |
| Total | 965 | 170 |

The 37 TRELLIS_DPR16X4 (31 for the 123-bit record queue, 6 for the windows) and the
carry feed-through cells that nextpnr adds make up the other 300 TRELLIS_COMB. A
read multiplexer written as an AND-OR over one-hot selects gave 1,077 LUT4 against
1,066 for the case statement on the RTL of run 10, so it was not kept. The rest holds state that the
interface specification asks for (three 32-bit cycle counts, the 48-bit pixel start,
the record queue, the marker slots), and no further change was found that keeps every
function.

## Not met

Run control uses 1,605 TRELLIS_COMB (965 LUT4 and 170 CCU2C in Yosys) against the
1,500 LUTs that the requirements give to run control, pixel timing and ADC setup
together, before the control-side run and SPI logic is counted. The estimate is
missed. Only the default seed was run, and hold was not reported.
