# Trace buffer, out-of-context timing

Command: `make trace-ooc`, which runs
`scripts/ooc_timing.sh trace_buffer 87 build/trace/ooc rtl/trace/trace_buffer.sv`
(yosys synth_ecp5 -nowidelut, nextpnr-ecp5 0.11 --out-of-context --placer static, LFE5U-85F grade 7, default seed, CHANNEL 0).

Final run:

```
Info: Max frequency for clock 'clk': 180.25 MHz (PASS at 87.00 MHz)
Info: Max frequency for clock 'clk': 168.72 MHz (PASS at 87.00 MHz)
Info:               DP16KD:       1/    208     0%
Info:           TRELLIS_FF:     106/  83640     0%
Info:         TRELLIS_COMB:     172/  83640     0%
Info:         TRELLIS_RAMW:       0/  10455     0%
```

The second Fmax line is the routed figure. The limiting path runs from the
word counter through the read-advance logic into the carry chain of the ring
pointer, 5.93 ns.

In the first run yosys built the ring from two DP16KD. The ring has one
write port and two read ports, and yosys would not share the write port with
a read port because it could not tell that a readout never meets a write, so
it replicated the memory. Marking the array `no_rw_check` gave one DP16KD
with port A writing and reading and port B reading. The readout then reused
the ring pointer (stepped by two per word and left where it started) and the
capture counter (free while the capture is stopped), which removed a second
pointer, a word counter and their adders.

| Run | Change | Fmax routed (MHz) | DP16KD | TRELLIS_COMB | TRELLIS_FF |
|---|---|---|---|---|---|
| 1 | separate read pointer and word counter | 166.28 | 2 | 287 | 186 |
| 2 | `no_rw_check` on the ring | 168.72 | 1 | 239 | 125 |
| 3 | shared ring pointer and counter | 176.74 | 1 | 169 | 105 |
| 4 | trigger position only for a completed capture (final) | 168.72 | 1 | 172 | 106 |

The unit stays about 15% above the 150-LUT estimate. About 50 LUT4 of it
select the readout word (header word, trigger time, zero or two samples).

Not checked here: hold time, other seeds, and timing in the full image.
