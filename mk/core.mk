# Core units: run control, event list, readout, core register decode

CORE_BUILD := $(BUILD)/core
CORE_UNITS := run_control event_list readout core_regs
CORE_TIMED := run_control event_list readout
CORE_RTL   := $(CORE_UNITS:%=rtl/core/%.sv)
CORE_SYNC  := rtl/common/capture_flop.sv rtl/common/sync_two_flop.sv

# Sources of each unit
core_sources = $(if $(filter run_control,$(1)),$(CORE_SYNC)) rtl/core/$(1).sv

.PHONY: core-lint core-smoke core-selfcheck core-ooc

# Lint every unit on its own
core-lint: $(CORE_BUILD)/lint.ok

$(CORE_BUILD)/lint.ok: $(CORE_RTL) $(CORE_SYNC)
	@mkdir -p $(@D)
	@for unit in $(CORE_UNITS); do \
	  echo "core-lint: $$unit"; \
	  verilator --lint-only -Wall --top-module $$unit $(CORE_SYNC) rtl/core/$$unit.sv || exit 1; \
	  verilator --lint-only -Wall -DSYNTHESIS --top-module $$unit $(CORE_SYNC) rtl/core/$$unit.sv || exit 1; \
	done
	@touch $@

# Smoke tests in Icarus, each must end with "N passed, 0 failed"
core-smoke: $(CORE_UNITS:%=$(CORE_BUILD)/smoke_%.ok)

$(CORE_BUILD)/smoke_%.ok: tb/core/smoke_%.sv rtl/core/%.sv $(CORE_SYNC)
	@mkdir -p $(@D)
	@echo "core-smoke: $*"
	@iverilog -g2012 -o $(CORE_BUILD)/smoke_$*.vvp tb/core/smoke_$*.sv $(call core_sources,$*) \
	  > $(CORE_BUILD)/smoke_$*.compile.log 2>&1 \
	  || { cat $(CORE_BUILD)/smoke_$*.compile.log; exit 1; }
	@timeout 60 vvp -n $(CORE_BUILD)/smoke_$*.vvp | tee $(CORE_BUILD)/smoke_$*.log
	@grep -qx '[1-9][0-9]* passed, 0 failed' $(CORE_BUILD)/smoke_$*.log
	@touch $@

# Run the smoke tests on planted faults. Each line of a fault list names the
# check that must fail once its sed expression is applied to a copy of the unit.
CORE_FAULTED := event_list run_control readout

core-selfcheck: $(CORE_FAULTED:%=$(CORE_BUILD)/selfcheck_%.ok)

$(CORE_BUILD)/selfcheck_%.ok: tests/cases/core/%_faults.txt tb/core/smoke_%.sv rtl/core/%.sv \
                              tb/core/selfcheck.sh $(CORE_SYNC)
	@mkdir -p $(@D)
	@echo "core-selfcheck: $*"
	@{ tb/core/selfcheck.sh $* $< $(CORE_BUILD)/selfcheck/$* $(filter-out rtl/core/$*.sv,$(call core_sources,$*)); \
	   echo $$? > $(CORE_BUILD)/selfcheck_$*.status; } | tee $(CORE_BUILD)/selfcheck_$*.log
	@test "$$(cat $(CORE_BUILD)/selfcheck_$*.status)" = 0
	@touch $@

# SCA drain budget: run control, readout, eight histograms and a trace buffer
# with the register stages of the top level, then the same bench on planted
# faults in run control and the readout
CORE_BUDGET_RTL := $(CORE_SYNC) rtl/core/run_control.sv rtl/core/readout.sv \
                   $(sort $(wildcard rtl/histogram/*.sv)) rtl/top/stream_register.sv \
                   rtl/trace/trace_buffer.sv
CORE_BUDGET_FAULTED := readout run_control

.PHONY: core-budget core-budget-selfcheck

core-budget: $(CORE_BUILD)/sca_budget.ok

$(CORE_BUILD)/sca_budget.ok: tb/core/sca_budget.sv $(CORE_BUDGET_RTL)
	@mkdir -p $(@D)
	@echo "core-budget: SCA records behind a list block and a trace block"
	@iverilog -g2012 -o $(CORE_BUILD)/sca_budget.vvp tb/core/sca_budget.sv $(CORE_BUDGET_RTL) \
	  > $(CORE_BUILD)/sca_budget.compile.log 2>&1 \
	  || { cat $(CORE_BUILD)/sca_budget.compile.log; exit 1; }
	@timeout 300 vvp -n $(CORE_BUILD)/sca_budget.vvp | tee $(CORE_BUILD)/sca_budget.log
	@grep -qx '[1-9][0-9]* passed, 0 failed' $(CORE_BUILD)/sca_budget.log
	@touch $@

core-budget-selfcheck: $(CORE_BUDGET_FAULTED:%=$(CORE_BUILD)/budget_selfcheck_%.ok)

$(CORE_BUILD)/budget_selfcheck_%.ok: tests/cases/core/sca_budget_%_faults.txt tb/core/sca_budget.sv \
                                     $(CORE_BUDGET_RTL) tb/core/selfcheck.sh
	@mkdir -p $(@D)
	@echo "core-budget-selfcheck: $*"
	@{ BENCH=tb/core/sca_budget.sv tb/core/selfcheck.sh $* $< $(CORE_BUILD)/selfcheck/sca_budget_$* \
	     $(filter-out rtl/core/$*.sv,$(CORE_BUDGET_RTL)); \
	   echo $$? > $(CORE_BUILD)/budget_selfcheck_$*.status; } | tee $(CORE_BUILD)/budget_selfcheck_$*.log
	@test "$$(cat $(CORE_BUILD)/budget_selfcheck_$*.status)" = 0
	@touch $@

# Out-of-context timing at 87 MHz; the LUT and FF lines come from the
# nextpnr log because the script prints only the I/O part of the table
core-ooc: $(CORE_TIMED:%=$(CORE_BUILD)/ooc/%.ok)

$(CORE_BUILD)/ooc/%.ok: rtl/core/%.sv $(CORE_SYNC) scripts/ooc_timing.sh
	@mkdir -p $(@D)
	scripts/ooc_timing.sh $* 87 $(CORE_BUILD)/ooc/$* $(call core_sources,$*)
	@grep -E '^Info:[[:space:]]+(TRELLIS_(COMB|FF|RAMW)|DP16KD):' $(CORE_BUILD)/ooc/$*/pnr.log | tail -n 4
	@touch $@

LINTS += core-lint
TESTS += core-smoke core-selfcheck core-budget core-budget-selfcheck
FULL  += core-ooc
