# Whole-design synthesis, pack and place and route

FLOW_DIR := $(BUILD)/flow
RTL_SOURCES = $(sort $(shell find rtl -name '*.sv' -not -path 'rtl/proof/*'))
LPF := constraints/ballast.lpf
# Seed 1 is the committed seed: on the netlist with the bridge clock presence
# check, seeds 1 to 4 all met every clock, and seed 1 had a least clock margin of
# 16.4% (core) in 30 minutes of routing, against 16.6% in 73 minutes for seed 2
# (runs/pnr/release_1.5_seeds.md).
SEED ?= 1
SEEDS := 1 2 3 4
# Router1 keeps the whole time of a seed, since router2 diverged on every release 1.2
# placement (runs/pnr/diagnosis_1.2.md)
ROUTER ?= router1

.PHONY: synth pack pnr pnr-seeds utilization test-utilization lint-top

LINTS += lint-top

# lint the whole image; unused PLL pins are left open on purpose
lint-top:
	@mkdir -p $(FLOW_DIR)
	@printf '`verilator_config\nlint_off -file "*/cells_bb.v"\nlint_off -rule PINCONNECTEMPTY -file "rtl/platform/*"\n' > $(FLOW_DIR)/lint.vlt
	@verilator --lint-only -Wall --top-module ballast_top $(FLOW_DIR)/lint.vlt \
	    -v $$(yosys-config --datdir)/ecp5/cells_bb.v $(RTL_SOURCES)
	@echo "lint-top: clean"

TESTS += synth pack
FULL += pnr-seeds utilization

# synthesize the whole image
synth:
	@mkdir -p $(FLOW_DIR)
	@echo "synth: $(words $(RTL_SOURCES)) sources"
	@scripts/cached.sh $(FLOW_DIR)/synth.stamp $(FLOW_DIR)/ballast.json -- $(RTL_SOURCES) flow/synth.tcl -- \
	    env RTL_SOURCES="$(RTL_SOURCES)" OUT=$(FLOW_DIR) yosys -q -l $(FLOW_DIR)/synth.log -c flow/synth.tcl
	@grep -A 40 "=== ballast_top ===" $(FLOW_DIR)/synth.log | grep -E "LUT4|TRELLIS_FF|DP16KD|MULT18X18D|EHXPLLL|IDDR71B" || { echo "synth: no cell counts in the log"; exit 1; }

# pack for the device
pack: synth
	@echo "pack: nextpnr-ecp5 --pack-only"
	@nextpnr-ecp5 --85k --package CABGA554 --speed 7 --lpf $(LPF) --json $(FLOW_DIR)/ballast.json \
	    --pack-only --log $(FLOW_DIR)/pack.log > /dev/null 2>&1 || { tail -20 $(FLOW_DIR)/pack.log; exit 1; }
	@grep -E "Device utilisation" -A 30 $(FLOW_DIR)/pack.log | grep -E "TRELLIS_SLICE|TRELLIS_IO|DP16KD|MULT18X18D|EHXPLLL" || { echo "pack: no utilisation in the log"; exit 1; }

# place and route one seed
pnr-seed-%: synth
	@mkdir -p $(FLOW_DIR)/seed$*
	@echo "pnr: seed $*"
	@scripts/cached.sh $(FLOW_DIR)/seed$*/pnr.stamp $(FLOW_DIR)/seed$*/pnr.log -- $(FLOW_DIR)/ballast.json $(LPF) scripts/pnr.sh flow/receiver_regions.py flow/receiver_sites.py \
	    flow/placement_dump.py flow/placement_replay.py flow/receiver_routes.py -- \
	    scripts/pnr.sh $(FLOW_DIR)/ballast.json $(LPF) $* $(FLOW_DIR)/seed$* $(ROUTER)

pnr: pnr-seed-$(SEED)

# committed seed and three others side by side
pnr-seeds: synth
	@$(MAKE) -s -j4 $(addprefix pnr-seed-,$(SEEDS)) || true
	@$(MAKE) -s pnr-checks

# nextpnr's packed netlist, for the cells that packing adds
# A clean build folder has no stamp until synthesis has run
$(FLOW_DIR)/synth.stamp:
	@$(MAKE) --no-print-directory synth

$(FLOW_DIR)/packed.json: $(FLOW_DIR)/synth.stamp $(LPF)
	@echo "utilization: nextpnr-ecp5 --pack-only --write"
	@nextpnr-ecp5 --85k --package CABGA554 --speed 7 --lpf $(LPF) --json $(FLOW_DIR)/ballast.json \
	    --pack-only --write $@.tmp --log $(FLOW_DIR)/packed.log > /dev/null 2>&1 || { tail -20 $(FLOW_DIR)/packed.log; exit 1; }
	@mv $@.tmp $@

# per-unit cell counts of the whole-image netlist against the requirements' estimates,
# checked against what nextpnr packed from the same netlist
utilization: pack $(FLOW_DIR)/packed.json
	@{ $(PYTHON) scripts/unit_report.py $(FLOW_DIR)/ballast.json --pack-log $(FLOW_DIR)/pack.log \
	    --packed $(FLOW_DIR)/packed.json; \
	    echo $$? > $(FLOW_DIR)/units.status; } | tee $(FLOW_DIR)/units.txt; exit $$(cat $(FLOW_DIR)/units.status)

TESTS += test-utilization

# run the report on its own cases: the good one passes and every bad one fails
test-utilization:
	@cases=tests/cases/utilization; failed=0; \
	$(PYTHON) scripts/unit_report.py $$cases/good.json --pack-log $$cases/good.log --packed $$cases/good_packed.json \
	    > /dev/null && echo "utilization: good case passed" || { echo "utilization: good case failed"; failed=1; }; \
	if $(PYTHON) scripts/unit_report.py $$cases/good.json --pack-log $$cases/good.log \
	    --packed $$cases/stray_packed.json > /dev/null 2>&1; then \
	    echo "utilization: bad case stray_packed.json was not caught"; failed=$$((failed + 1)); \
	else \
	    echo "utilization: bad case stray_packed.json caught"; \
	fi; \
	for pair in unassigned.json:good.log unknown_type.json:good.log no_top.json:good.log \
	            good.json:ebr_mismatch.log good.json:lut_mismatch.log good.json:no_ebr_line.log \
	            good.json:missing.log; do \
	    if $(PYTHON) scripts/unit_report.py $$cases/$${pair%%:*} --pack-log $$cases/$${pair##*:} > /dev/null 2>&1; then \
	        echo "utilization: bad case $$pair was not caught"; failed=$$((failed + 1)); \
	    else \
	        echo "utilization: bad case $$pair caught"; \
	    fi; \
	done; \
	echo "$$((9 - failed)) passed, $$failed failed"; [ $$failed -eq 0 ]
