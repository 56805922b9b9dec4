# Core unit fault lists

The smoke tests of `event_list`, `run_control` and `readout` (`tb/core/`) run in Icarus Verilog with
`make core-smoke`. `make core-selfcheck` runs each of them again once for every line of
its fault list here. The line names a check of the smoke test and gives a sed expression,
which `tb/core/selfcheck.sh` applies to a copy of the unit. The fault passes only when the
copy builds, the run ends with a count line that has failures, and the named check is
among them. A fault whose expression no longer changes the unit, an unparsed line, a
build error or a time-out counts as a failure, so the target fails when the RTL moves
away from a fault instead of passing without it.

| List | Faults |
|---|---|
| `event_list_faults.txt` | FIFO of 2,048 records, flush timer one cycle late, no restart for a record taken in the block start cycle, a block of 256 out of more that stops the timer, a block due only above 256 records, no `list_priority`, `list_priority` that never falls |
| `run_control_faults.txt` | `RUN_STATUS` bit 9 without the advance of the STOP cycle, without the waiting advances, or not cleared by a write, `LIST_FLUSH` not clamped above 1,000 or at 0, `LIST_STATUS` of 12 bits, `list_flush` at STOP instead of at the end of the hold, the last full record not held back after `list_flush` or held back one cycle less, a `MERGED` length of its first pixel only, a bank count that misses the STOP cycle, an `SCA_WINDOW` write refused when idle, ignored, read back unmasked, or accepted with START in flight, in the start phase, while running, while stopping or during the clear after reset, a refused window write that changes the window, windows that keep their values through a core reset, a window broadcast that ignores a register access or skips windows, `sca_mode` not latched or latched again by a later write, `PIX_CTRL` without its SCA bit, a window loss flag on a short record or lost when the histograms clear theirs |
| `readout_faults.txt` | an SCA record with the full record length, 3 extension words, a wrong or missing `WINDOW_LOSS` bit, 18 words per channel, a `WINDOW_LOSS` bit on a short or spectrum record, list blocks of 255 records |
| `sca_budget_readout_faults.txt` | `make core-budget-selfcheck` in `tb/core/sca_budget.sv`: a one-entry output buffer, which misses the 1,024-cycle budget and the 156-cycle record, and 3 extension words |
| `sca_budget_run_control_faults.txt` | `make core-budget-selfcheck`: the window copy with low and high bounds swapped, a STOP drain that waits one cycle less |

Results and logs go to `build/core/selfcheck/`, one folder per fault.
