# Unit report cases

`make test-utilization` runs `scripts/unit_report.py` on these files. The netlists are
written by hand in the JSON form of `synth_ecp5`, with one or two cells per unit, and
the logs hold only the utilisation lines of a nextpnr pack log, before and after
packing.

| Netlist | Log | Expected |
|---|---|---|
| `good.json` | `good.log` | passes |
| `unassigned.json` | `good.log` | fails, a cell belongs to no unit |
| `unknown_type.json` | `good.log` | fails, a `PFUMX` cell is neither counted nor known to be empty |
| `no_top.json` | `good.log` | fails, the netlist has no `ballast_top` |
| `good.json` | `ebr_mismatch.log` | fails, the log packs one block RAM more than the netlist holds |
| `good.json` | `lut_mismatch.log` | fails, nextpnr counts two LUT4 more before packing than the netlist holds |
| `good.json` | `no_ebr_line.log` | fails, the log has no `DP16KD` line |
| `good.json` | `missing.log` | fails, the log does not exist |
| `good.json` with `good_packed.json` | `good.log` | passes, the one carry cell added in packing goes to run control |
| `good.json` with `stray_packed.json` | `good.log` | fails, an added carry cell shares no net with a netlist cell |

The packed netlists are in the JSON form of `nextpnr-ecp5 --pack-only --write`, with the
slices that nextpnr makes of each netlist cell.
