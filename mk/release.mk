# Release checks on the whole image

RELEASE_DIR  := $(BUILD)/release
RELEASE_RUNS := runs/release
RELEASE_BAR  ?= 90

# This fragment is read before mk/tb_top.mk, so its lists are repeated here.
# The cells that only the netlist needs stay out of the RTL builds.
RELEASE_NETLIST_CELLS := tb/models/DP16KD.sv tb/models/MULT18X18D.sv
RELEASE_RTL     := $(filter-out rtl/proof/%,$(sort $(wildcard rtl/*/*.sv)))
RELEASE_MODELS  := $(filter-out $(RELEASE_NETLIST_CELLS),$(sort $(wildcard tb/models/*.sv)))
RELEASE_TB      := tb/top/tb_top.sv $(sort $(wildcard tb/top/*.svh))
RELEASE_CASES   := $(foreach name,cal normal sync_advance coincident resets,$(BUILD)/tb_top/cases/$(name)/expected/pixels.txt)

# Build with two jobs to share the machine
RELEASE_VERILATOR = $(subst -j 8,-j 2,$(TB_TOP_VERILATOR))

.PHONY: release-coverage release-coverage-selfcheck release-fourstate release-fourstate-selfcheck \
        release-netlist release-netlist-selfcheck

FULL += release-coverage-selfcheck release-coverage release-fourstate-selfcheck release-fourstate \
        release-netlist-selfcheck release-netlist

# Line coverage of the top-level testbench

COVERAGE_DIR     := $(RELEASE_DIR)/coverage
COVERAGE_BIN     := $(COVERAGE_DIR)/obj/tb_top
COVERAGE_TIMEOUT ?= 1500

$(COVERAGE_BIN): $(RELEASE_RTL) $(RELEASE_MODELS) $(RELEASE_TB)
	@mkdir -p $(@D)
	@echo "release-coverage: building the testbench with line coverage"
	@scripts/cached.sh $(@D)/build.stamp $@ -- $(RELEASE_RTL) $(RELEASE_MODELS) $(RELEASE_TB) -- \
	    $(RELEASE_VERILATOR) --coverage-line -Mdir $(@D) -o tb_top $(RELEASE_MODELS) $(RELEASE_RTL) tb/top/tb_top.sv \
	    > $(COVERAGE_DIR)/build.log 2>&1 || { tail -40 $(COVERAGE_DIR)/build.log; exit 1; }

# Run one set of CI scenarios with coverage. A crashed run writes no
# coverage, so the run must end with its summary line.
COVERAGE_SCENARIOS_main     = $(TB_TOP_SCENARIOS)
COVERAGE_SCENARIOS_extra    = $(TB_TOP_EXTRA_SCENARIOS)
COVERAGE_SCENARIOS_counters = $(TB_TOP_COUNTERS_SCENARIOS)
COVERAGE_SCENARIOS_sca      = $(TB_TOP_SCA_SCENARIOS)
COVERAGE_SETS = main $(if $(TB_TOP_EXTRA_SCENARIOS),extra) $(if $(TB_TOP_COUNTERS_SCENARIOS),counters) \
                $(if $(TB_TOP_SCA_SCENARIOS),sca)

$(COVERAGE_DIR)/%.dat: $(COVERAGE_BIN)
	@rm -f $@
	@echo "release-coverage: running scenarios $(COVERAGE_SCENARIOS_$*) with coverage"
	@start=$$(date +%s); \
	( timeout $(COVERAGE_TIMEOUT) $(COVERAGE_BIN) +cases=$(TB_TOP_CASES) +seed=$(TB_TOP_SEED) \
	    +scenarios=$(COVERAGE_SCENARIOS_$*) +verilator+coverage+file+$@; echo $$? > $(COVERAGE_DIR)/$*.status ) \
	    > $(COVERAGE_DIR)/$*.log 2>&1; \
	echo "$$(( $$(date +%s) - start ))" > $(COVERAGE_DIR)/$*.seconds; \
	echo "release-coverage: run took $$(cat $(COVERAGE_DIR)/$*.seconds) s, exit status $$(cat $(COVERAGE_DIR)/$*.status)"; \
	tail -n 6 $(COVERAGE_DIR)/$*.log; \
	grep -Eq '^[0-9]+ passed, [0-9]+ failed$$' $(COVERAGE_DIR)/$*.log || { echo "release-coverage: no summary line"; exit 1; }; \
	[ -s $@ ] || { echo "release-coverage: no coverage written"; exit 1; }

# Generate the cases through the top-level testbench's own target, then
# merge the runs and tabulate the RTL lines
release-coverage: $(COVERAGE_BIN) tb/release/coverage_table.py
	@$(MAKE) --no-print-directory tb-top-cases
	@$(MAKE) --no-print-directory $(addprefix $(COVERAGE_DIR)/,$(addsuffix .dat,$(COVERAGE_SETS)))
	@verilator_coverage --write-info $(COVERAGE_DIR)/coverage.info $(addprefix $(COVERAGE_DIR)/,$(addsuffix .dat,$(COVERAGE_SETS)))
	@mkdir -p $(RELEASE_RUNS)
	$(PYTHON) tb/release/coverage_table.py --info $(COVERAGE_DIR)/coverage.info --bar $(RELEASE_BAR) \
	    $(foreach set,$(COVERAGE_SETS),--run "$(COVERAGE_SCENARIOS_$(set))" $(COVERAGE_DIR)/$(set).log $$(cat $(COVERAGE_DIR)/$(set).seconds)) \
	    --revision "$$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- rtl tb || echo ' with uncommitted changes in rtl or tb')" \
	    --command "make release-coverage" --sources $(RELEASE_RTL) --out $(RELEASE_RUNS)/coverage.md

# Passes only when the table refuses a low and a garbled coverage file
release-coverage-selfcheck: tb/release/coverage_table.py
	@mkdir -p $(COVERAGE_DIR)
	@echo "release-coverage-selfcheck: a 70% file and a garbled file must both be refused"
	@if $(PYTHON) tb/release/coverage_table.py --info tests/cases/release/coverage_low.info --bar $(RELEASE_BAR) \
	        > $(COVERAGE_DIR)/selfcheck_low.log 2>&1; then \
	    cat $(COVERAGE_DIR)/selfcheck_low.log; echo "release-coverage-selfcheck: FAIL, 70% passed the bar"; exit 1; fi
	@grep -q "below the release bar" $(COVERAGE_DIR)/selfcheck_low.log \
	    || { cat $(COVERAGE_DIR)/selfcheck_low.log; echo "release-coverage-selfcheck: FAIL, wrong reason"; exit 1; }
	@if $(PYTHON) tb/release/coverage_table.py --info tests/cases/release/coverage_garbled.info \
	        > $(COVERAGE_DIR)/selfcheck_garbled.log 2>&1; then \
	    cat $(COVERAGE_DIR)/selfcheck_garbled.log; echo "release-coverage-selfcheck: FAIL, a garbled file passed"; exit 1; fi
	@grep -q "unparsed line" $(COVERAGE_DIR)/selfcheck_garbled.log \
	    || { cat $(COVERAGE_DIR)/selfcheck_garbled.log; echo "release-coverage-selfcheck: FAIL, wrong reason"; exit 1; }
	@echo "release-coverage-selfcheck: pass, both files refused"

# Four-state run of the RTL in Icarus

FOURSTATE_DIR     := $(RELEASE_DIR)/fourstate
FOURSTATE_TB      := tb/release/fourstate_tb.sv tb/release/fourstate_host.svh tb/release/fourstate_monitor.svh
FOURSTATE_TIMEOUT ?= 1800

$(FOURSTATE_DIR)/fourstate.vvp: $(RELEASE_RTL) $(RELEASE_MODELS) $(FOURSTATE_TB)
	@mkdir -p $(@D)
	@echo "release-fourstate: compiling the RTL top in Icarus"
	@iverilog -g2012 -Itb/release -s fourstate_tb -o $@ $(RELEASE_MODELS) $(RELEASE_RTL) tb/release/fourstate_tb.sv \
	    > $(FOURSTATE_DIR)/compile.log 2>&1 || { grep -v "sorry: constant selects" $(FOURSTATE_DIR)/compile.log; exit 1; }

# Run the simulation with plusargs $(1) into log $(2)
define fourstate_run
	@start=$$(date +%s); \
	( timeout $(FOURSTATE_TIMEOUT) vvp -n $(FOURSTATE_DIR)/fourstate.vvp $(1); echo $$? > $(2).status ) 2>&1 | tee $(2); \
	echo "$@: $$(( $$(date +%s) - start )) s of wall time, exit status $$(cat $(2).status)"
endef

release-fourstate: $(FOURSTATE_DIR)/fourstate.vvp
	$(call fourstate_run,,$(FOURSTATE_DIR)/fourstate.log)
	@[ "$$(cat $(FOURSTATE_DIR)/fourstate.log.status)" = 0 ] || { echo "release-fourstate: simulator exit status"; exit 1; }
	@grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(FOURSTATE_DIR)/fourstate.log | tail -n 1 \
	    | grep -Eq '^[0-9]+ passed, 0 failed$$' || { echo "release-fourstate: failed"; exit 1; }

# Passes only when an X planted on trig_out is reported
release-fourstate-selfcheck: $(FOURSTATE_DIR)/fourstate.vvp
	$(call fourstate_run,+plant_x,$(FOURSTATE_DIR)/selfcheck.log)
	@grep -q '^FAIL: trig_out known after the core reset ends' $(FOURSTATE_DIR)/selfcheck.log \
	    || { echo "release-fourstate-selfcheck: FAIL, the planted X was not reported"; exit 1; }
	@echo "release-fourstate-selfcheck: pass, the planted X on trig_out was reported"

# Smoke test of the synthesized netlist

NETLIST_DIR     := $(RELEASE_DIR)/netlist
NETLIST_BIN     := $(NETLIST_DIR)/obj/tb_top
NETLIST_TIMEOUT ?= 7200
NETLIST_SCENARIOS ?= a
NETLIST_CELLS   := $(shell yosys-config --datdir 2>/dev/null)/ecp5
NETLIST_MODELS  := $(filter-out tb/models/adc_serial_model.sv,$(sort $(wildcard tb/models/*.sv)))

# Synthesize here with the flow script, so that a run in build/flow is left alone
$(NETLIST_DIR)/ballast.json: $(RELEASE_RTL) flow/synth.tcl
	@mkdir -p $(@D)
	@echo "release-netlist: synthesizing $(words $(RELEASE_RTL)) sources"
	@scripts/cached.sh $(@D)/synth.stamp $@ -- $(RELEASE_RTL) flow/synth.tcl -- \
	    env RTL_SOURCES="$(RELEASE_RTL)" OUT=$(@D) yosys -q -l $(@D)/synth.log -c flow/synth.tcl

$(NETLIST_DIR)/ballast_netlist.v: $(NETLIST_DIR)/ballast.json
	@echo "release-netlist: writing the netlist"
	@scripts/cached.sh $(@D)/netlist.stamp $@ -- $< -- \
	    yosys -q -l $(@D)/write.log -p "read_json $<; write_verilog -noattr $@"
	@grep -c "^  DP16KD\|^  MULT18X18D\|^  TRELLIS_FF\|^  LUT4" $@ > /dev/null || { echo "release-netlist: no cells in the netlist"; exit 1; }

# Take the top-level testbench from a commit, so that work in progress stays
# out. TB_TOP_NETLIST is defined for the testbench to leave out what reaches
# into the RTL hierarchy, which the flat netlist does not have.
NETLIST_TB_COMMIT ?= HEAD

$(NETLIST_DIR)/tb/tb_top.sv: $(RELEASE_TB)
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@echo "release-netlist: testbench from $(NETLIST_TB_COMMIT) ($$(git rev-parse --short $(NETLIST_TB_COMMIT)))"
	@for file in $$(git ls-tree --name-only $(NETLIST_TB_COMMIT) tb/top/); do \
	    git show $(NETLIST_TB_COMMIT):$$file > $(@D)/$$(basename $$file) || exit 1; done
	@git rev-parse $(NETLIST_TB_COMMIT) > $(@D)/commit.txt

# Compile the generated C++ without optimization. The netlist gives about
# 226 MB of C++, which takes well over an hour on two jobs at the default -Os
# and a few minutes at -O0.
NETLIST_CFLAGS := OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0

$(NETLIST_BIN): $(NETLIST_DIR)/ballast_netlist.v $(NETLIST_MODELS) tb/models/adc_serial_model.sv tb/release/netlist_cells.v \
                $(NETLIST_DIR)/tb/tb_top.sv
	@echo "release-netlist: building the testbench on the netlist"
	@scripts/cached.sh $(@D)/build.stamp $@ -- $^ $(wildcard $(NETLIST_DIR)/tb/*.svh) -- \
	    $(subst -Itb/top,,$(RELEASE_VERILATOR)) -MAKEFLAGS "$(NETLIST_CFLAGS)" -Wno-SPECIFYIGN +define+TB_TOP_NETLIST \
	    -I$(NETLIST_CELLS) -I$(NETLIST_DIR)/tb -Mdir $(@D) -o tb_top \
	    $(NETLIST_MODELS) tb/models/adc_serial_model.sv tb/release/netlist_cells.v $(NETLIST_DIR)/ballast_netlist.v \
	    $(NETLIST_DIR)/tb/tb_top.sv > $(NETLIST_DIR)/build.log 2>&1 || { tail -40 $(NETLIST_DIR)/build.log; exit 1; }

# Run the setup and scenario a of the top-level testbench on the netlist
release-netlist: $(NETLIST_BIN) $(RELEASE_CASES)
	@echo "release-netlist: running scenarios $(NETLIST_SCENARIOS) on the netlist"
	@start=$$(date +%s); \
	( timeout $(NETLIST_TIMEOUT) $(NETLIST_BIN) +cases=$(BUILD)/tb_top/cases +seed=$(TB_TOP_SEED) \
	    +scenarios=$(NETLIST_SCENARIOS); echo $$? > $(NETLIST_DIR)/run.log.status ) 2>&1 | tee $(NETLIST_DIR)/run.log; \
	echo "$@: $$(( $$(date +%s) - start )) s of wall time, exit status $$(cat $(NETLIST_DIR)/run.log.status)"
	@[ "$$(cat $(NETLIST_DIR)/run.log.status)" = 0 ] || { echo "release-netlist: simulator exit status"; exit 1; }
	@grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(NETLIST_DIR)/run.log | tail -n 1 \
	    | grep -Eq '^[0-9]+ passed, 0 failed$$' || { echo "release-netlist: failed"; exit 1; }

# Passes only when the netlist run fails on a corrupted expected record of
# the calibration case, which the setup compares
release-netlist-selfcheck: $(NETLIST_BIN) $(RELEASE_CASES) tb/release/corrupt_record.py
	@rm -rf $(NETLIST_DIR)/cases_bad
	@cp -r $(BUILD)/tb_top/cases $(NETLIST_DIR)/cases_bad
	@$(PYTHON) tb/release/corrupt_record.py $(NETLIST_DIR)/cases_bad/cal/expected/list_channels.txt
	@echo "release-netlist-selfcheck: running the setup on the corrupted case, a failure is expected"
	@start=$$(date +%s); \
	timeout $(NETLIST_TIMEOUT) $(NETLIST_BIN) +cases=$(NETLIST_DIR)/cases_bad +seed=$(TB_TOP_SEED) +scenarios=none \
	    > $(NETLIST_DIR)/selfcheck.log 2>&1; \
	echo "release-netlist-selfcheck: exit status $$?, $$(( $$(date +%s) - start )) s of wall time"
	@tail -n 1 $(NETLIST_DIR)/selfcheck.log
	@grep -E '^FAIL: setup cal: list records of channel 0' $(NETLIST_DIR)/selfcheck.log \
	    || { echo "release-netlist-selfcheck: FAIL, the corrupted record passed"; exit 1; }
	@echo "release-netlist-selfcheck: pass, the corrupted record was caught"

# Every full-size release check from this checkout, four lanes side by side
.PHONY: release
release:
	@scripts/release.sh $(BUILD)/release_runs
