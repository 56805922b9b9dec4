# Cell counts per unit against the estimates

`make utilization` synthesizes each unit alone with `synth_ecp5 -nowidelut` and multiplies
by its instance count. The LUT column counts LUT4 plus two for each CCU2C carry cell and
two for each TRELLIS_DPR16X4 LUT RAM, so it is an estimate of logic cells, not the
placed figure. The run used the RTL of commit e386ff5. The generated
table is `units.txt` beside this record.

| Unit | LUT | Estimate | Ratio | FF | EBR | Estimate | MULT | Estimate |
|---|---|---|---|---|---|---|---|---|
| 7:1 LVDS receiver, lane align | 1,090 | 2,000 | 0.55 | 698 | 0 | 0 | 0 | 0 |
| Fast and slow channel | 38,880 | 33,600 | 1.16 | 43,400 | 64 | 32 | 24 | 80 |
| Histogram engine | 4,072 | 4,000 | 1.02 | 3,424 | 96 | 96 | 0 | 0 |
| Trace capture | 1,232 | 1,200 | 1.03 | 848 | 8 | 8 | 0 | 0 |
| Event list and readout arbiter | 2,640 | 2,500 | 1.06 | 1,439 | 4 | 4 | 0 | 0 |
| USB bridge and register bus | 2,834 | 2,000 | 1.42 | 1,977 | 4 | 4 | 0 | 0 |
| Run control, pixel timing, ADC setup | 1,632 | 1,500 | 1.09 | 1,043 | 0 | 0 | 0 | 0 |
| Total | 52,380 | 46,800 | 1.12 | 52,829 | 176 | 144 | 24 | 80 |

The channel row holds the fast and the slow channel together, against the sum of their
estimates (9,600 and 24,000 LUTs, 16 and 64 multipliers). The channel takes twice its
planned block RAM, because its decision queue, capture payloads and fast-to-slow delay
moved from LUT RAM into four more EBR per channel to save logic. It uses 3 multipliers
instead of 10, because one calibration product per channel serves the selected filter
instead of one per filter. The 176 EBR leave 32 of the
device's 208.

The bridge and register bus row is the largest overrun (1.42). Its saturating counters,
reply selects and the held request and answer of each access handshake account for most
of it. Neither figure was padded or cut to meet an estimate.
