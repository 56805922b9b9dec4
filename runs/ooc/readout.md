# readout out-of-context timing

Command (target `core-ooc` in `mk/core.mk`):

    scripts/ooc_timing.sh readout 87 build/core/ooc/readout rtl/core/readout.sv

Result, nextpnr-ecp5 0.11, LFE5U-85F grade 7, static placer:

    Info: Max frequency for clock 'clk': 101.39 MHz (PASS at 87.00 MHz)
    Info: Max frequency for clock 'clk': 96.96 MHz (PASS at 87.00 MHz)
    Info:               DP16KD:       0/    208     0%
    Info:           TRELLIS_FF:     428/  83640     0%
    Info:         TRELLIS_COMB:    1196/  83640     1%
    Info:         TRELLIS_RAMW:       0/  10455     0%

The second line is the routed figure. Yosys reports 1,128 LUT4 and 25 CCU2C.

## Cause and fix

The first version selected the 32-bit stream (eight drains, eight trace
buffers, eight run spectra) with a binary mux. Without wide LUTs that cost
about 23 LUT4 per bit, and the first run used 1,315 TRELLIS_COMB at
110.77 MHz. An AND-OR over one-hot enables replaced it and saved about 120
LUT4. The build of the packet header words costs about 220 LUT4. Only the
yosys count was taken for that estimate, with the header states removed, and
no place-and-route was run on it.

| Run | Change | Fmax (routed) | TRELLIS_COMB |
|---|---|---|---|
| 1 | binary stream mux | 110.77 MHz | 1,315 |
| 2 | one-hot AND-OR stream mux | 96.96 MHz | 1,196 |

The critical path now runs from the engine state to the clock enables of the
registers that hold a pixel record while the record is chosen (10.31 ns,
7.77 ns of it routing).

## Not checked

See the event_list record for the combined LUT count against the requirements.
Timing inside the full design has not been run.

## Release 1.1: extension words and list blocks

The readout gained the pass over the three counter words of each channel after the
eighth spectrum, and chooses a list block only while the event list says one is due
(`list_send`), holding pixel records back while `list_priority` is high. The same
command on the working tree of commit 65d7f48 gave 87.02 MHz before routing and
100.14 MHz routed, with 1,217 TRELLIS_COMB and 429 TRELLIS_FF (run 3). The margin
before routing is thin, on the same path as run 2.

## Release 1.2: SCA records

The readout gained the 158-word SCA record: the header words from `sca_mode` and
`record_window_loss`, and a pass over 19 words of each drain stream in place of the
spectra and counter words. Runs 4 and 5 used the command above with the build folder
`build/h_core`, on the uncommitted working tree of commit 52cff0f, and run 5 was
repeated on the final RTL with the same figures.

    Info: Max frequency for clock 'clk': 98.55 MHz (PASS at 87.00 MHz)
    Info: Max frequency for clock 'clk': 118.72 MHz (PASS at 87.00 MHz)
    Info:           TRELLIS_FF:     431/  83640     0%
    Info:         TRELLIS_COMB:    1214/  83640     1%

| Run | Change | Fmax before routing | Fmax (routed) | TRELLIS_COMB | TRELLIS_FF |
|---|---|---|---|---|---|
| 4 | release 1.1 RTL, repeated on this machine | 87.02 MHz | 100.14 MHz | 1,217 | 429 |
| 5 | SCA record | 98.55 MHz | 118.72 MHz | 1,214 | 431 |

Yosys reports 1,138 LUT4 against 1,141 before, so the SCA record costs no logic that
the placement figures can show. The critical path of run 5 still ends at the clock
enables of the output buffer (8.42 ns, 6.51 ns of it routing). The gain in Fmax comes
from placement. Only the default seed was run, and hold was not reported.
