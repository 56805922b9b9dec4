# Release check cases

These inputs are written by hand to show that the release checks fail on bad input.
`make release-coverage-selfcheck` runs the coverage table on both and passes only when
each is refused for its own reason.

| File | Content | Expected outcome |
|---|---|---|
| `coverage_low.info` | 7 of 10 RTL lines reached (70%), plus a proof top and a testbench file that must not count | refused as below the 90% bar |
| `coverage_garbled.info` | a line count that is not a number | refused as an unparsed line |

The other two checks make their bad input at run time. `make release-fourstate-selfcheck`
forces an X onto `trig_out` after the core reset, and `make release-netlist-selfcheck`
flips the energy LSB of the first channel 0 record in a copy of the expected calibration
case (`tb/release/corrupt_record.py`), which the setup of the netlist run compares.
