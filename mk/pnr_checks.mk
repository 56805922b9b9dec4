# Hold and routed-clock checks

PNR_CHECKS_DIR ?= $(BUILD)/pnr_checks
HOLD_CASES := tests/cases/hold
PNR_CASES  := tests/cases/pnr
HOLD_CELLS := $(shell yosys-config --datdir)/ecp5/cells_bb.v
HOLD_CHECK := $(PYTHON) scripts/hold_check.py
PNR_CLOCKS := $(PYTHON) scripts/pincheck.py --lpf constraints/ballast.lpf --top rtl/proof/pinout_proof_top.sv

.PHONY: test-hold test-pnr-clocks hold-seeds pnr-checks

TESTS += test-hold test-pnr-clocks
FULL += hold-seeds

$(PNR_CHECKS_DIR):
	@mkdir -p $@

# Synthesize and route the small hold designs
$(PNR_CHECKS_DIR)/%.json: $(HOLD_CASES)/%.sv $(HOLD_CASES)/lut4_box.v | $(PNR_CHECKS_DIR)
	@yosys -q -l $(PNR_CHECKS_DIR)/$*.synth.log \
	    -p 'read_slang --empty-blackboxes -v $(HOLD_CELLS) -v $(HOLD_CASES)/lut4_box.v $< --top $*' \
	    -p 'synth_ecp5 -top $* -json $@'

$(PNR_CHECKS_DIR)/%.sdf: $(PNR_CHECKS_DIR)/%.json $(HOLD_CASES)/hold.lpf
	@nextpnr-ecp5 --85k --package CABGA554 --speed 7 --lpf $(HOLD_CASES)/hold.lpf --json $< \
	    --placer static --seed 1 --report $(PNR_CHECKS_DIR)/$*.report.json --detailed-timing-report \
	    --sdf $@.tmp --log $(PNR_CHECKS_DIR)/$*.pnr.log > /dev/null 2>&1 \
	    || { tail -20 $(PNR_CHECKS_DIR)/$*.pnr.log; exit 1; }
	@mv $@.tmp $@

# Catch the hold violation that nextpnr does not report, and every input the check cannot read
test-hold: $(PNR_CHECKS_DIR)/hold_clean.sdf $(PNR_CHECKS_DIR)/hold_violation.sdf
	@dir=$(PNR_CHECKS_DIR); passed=0; failed=0; \
	result() { if [ "$$1" -eq 0 ]; then echo "test-hold: ok $$2"; passed=$$((passed + 1)); \
	           else echo "test-hold: FAIL $$2"; failed=$$((failed + 1)); fi; }; \
	echo "test-hold: nextpnr-ecp5 $$(nextpnr-ecp5 --version 2>&1 | grep -o "nextpnr-[0-9][0-9.]*")"; \
	! grep -Eiq 'hold|min[ /]time|min delay' $$dir/hold_violation.pnr.log; \
	result $$? "nextpnr prints no hold report for the violating design"; \
	$(HOLD_CHECK) --sdf $$dir/hold_clean.sdf --report $$dir/hold_clean.report.json > $$dir/clean.out 2>&1 \
	    && grep -Eq '^hold: worst slack [0-9.]+ ns, 0 violations' $$dir/clean.out; \
	result $$? "clean design passes: $$(grep '^hold: worst' $$dir/clean.out)"; \
	grep -q '^hold: met up to a primary clock skew of 0.367 ns' $$dir/clean.out; \
	result $$? "clean design reports the skew it tolerates, its slack plus the assumed 0.20 ns"; \
	! grep -q '^hold: met up to' $$dir/violation.out; \
	result $$? "violating design reports no tolerated skew"; \
	! $(HOLD_CHECK) --sdf $$dir/hold_violation.sdf --report $$dir/hold_violation.report.json > $$dir/violation.out 2>&1 \
	    && grep -Eq '^hold: worst slack -[0-9.]+ ns, [1-9][0-9]* violations' $$dir/violation.out; \
	result $$? "violating design fails: $$(grep '^hold: worst' $$dir/violation.out)"; \
	! $(HOLD_CHECK) --sdf $(HOLD_CASES)/unparsed.sdf --report $$dir/hold_clean.report.json > $$dir/unparsed.out 2>&1 \
	    && grep -q 'unparsed SDF lines' $$dir/unparsed.out; \
	result $$? "an SDF line it cannot read fails the check"; \
	! $(HOLD_CHECK) --sdf $$dir/hold_clean.sdf --report $(HOLD_CASES)/no_detail.json > $$dir/no_detail.out 2>&1 \
	    && grep -q 'no detailed_net_timings' $$dir/no_detail.out; \
	result $$? "a report without net timings fails the check"; \
	! $(HOLD_CHECK) --sdf $$dir/missing.sdf --report $$dir/hold_clean.report.json > $$dir/missing.out 2>&1 \
	    && grep -q 'SDF not found' $$dir/missing.out; \
	result $$? "a missing SDF fails the check"; \
	rm -rf $$dir/summary; cp -r $(PNR_CASES)/summary $$dir/summary; \
	for seed in 1 2 3 4 5; do touch -d '2 minutes ago' $$dir/summary/seed$$seed/routed.sdf; done; \
	touch $$dir/summary/seed1/hold.txt $$dir/summary/seed3/hold.txt $$dir/summary/seed4/hold.txt \
	    $$dir/summary/seed5/hold.txt; \
	$(PYTHON) scripts/pnr_summary.py $$dir/summary/seed1 $$dir/summary/seed4 > $$dir/summary.out 2>&1; \
	result $$? "summary counts seeds with measured hold as met"; \
	! $(PYTHON) scripts/pnr_summary.py $$dir/summary/seed1 $$dir/summary/seed2 > $$dir/summary.out 2>&1 \
	    && grep -q '^seed 2: .*hold not analysed (no hold.txt), .*NOT met' $$dir/summary.out; \
	result $$? "summary does not count a seed without a hold result"; \
	! $(PYTHON) scripts/pnr_summary.py $$dir/summary/seed1 $$dir/summary/seed3 > $$dir/summary.out 2>&1 \
	    && grep -q '^seed 3: .*hold worst slack -0.084 ns, 3 violations, .*NOT met' $$dir/summary.out; \
	result $$? "summary does not count a seed with hold violations"; \
	! $(PYTHON) scripts/pnr_summary.py $$dir/summary/seed1 $$dir/summary/seed5 > $$dir/summary.out 2>&1 \
	    && grep -q '^seed 5: .*receive spread NOT passed (2 failed), NOT met' $$dir/summary.out; \
	result $$? "summary does not count a seed that fails the receive spread"; \
	$(PYTHON) scripts/pnr_summary.py $$dir/summary/seed1 $$dir/summary/seed4 --margin 0.9 > $$dir/summary.out 2>&1; \
	result $$? "summary passes a committed seed with the margin asked for"; \
	! $(PYTHON) scripts/pnr_summary.py $$dir/summary/seed1 $$dir/summary/seed4 --margin 5 > $$dir/summary.out 2>&1 \
	    && grep -q '^committed seed 1: met, least clock margin 1.0% against 5.0%' $$dir/summary.out; \
	result $$? "summary fails a committed seed under its clock margin"; \
	cp -r $$dir/summary/seed4 $$dir/summary/seed6; touch $$dir/summary/seed6/*.txt; \
	$(PYTHON) scripts/pnr_summary.py $$dir/summary/seed1 $$dir/summary/seed4 $$dir/summary/seed6 --others 2 \
	    > $$dir/summary.out 2>&1; \
	result $$? "summary passes two other seeds when two are asked for"; \
	! $(PYTHON) scripts/pnr_summary.py $$dir/summary/seed1 $$dir/summary/seed4 --others 2 > $$dir/summary.out 2>&1 \
	    && grep -q 'other seeds met: \[4\], 2 needed' $$dir/summary.out; \
	result $$? "summary fails one other seed when two are asked for"; \
	cp -r $$dir/summary/seed4 $$dir/summary/seed7; touch $$dir/summary/seed7/*.txt; echo 124 > $$dir/summary/seed7/exit_status; \
	! $(PYTHON) scripts/pnr_summary.py $$dir/summary/seed1 $$dir/summary/seed4 $$dir/summary/seed7 --all-routed \
	    > $$dir/summary.out 2>&1 && grep -q '^seeds not routed in their time: \[7\]' $$dir/summary.out; \
	result $$? "summary fails a seed stopped at its time limit when every seed must route"; \
	touch -d '3 minutes ago' $$dir/summary/seed4/hold.txt; \
	! $(PYTHON) scripts/pnr_summary.py $$dir/summary/seed1 $$dir/summary/seed4 > $$dir/summary.out 2>&1 \
	    && grep -q '^seed 4: .*hold not analysed (hold.txt is older than routed.sdf)' $$dir/summary.out; \
	result $$? "summary does not count a hold result older than the routing"; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# Clocks without an Fmax line pass only with no own-domain path and bounded crossings
test-pnr-clocks:
	@passed=0; failed=0; \
	expect() { want=$$1; text=$$2; shift 2; out=$$("$$@" 2>&1); status=$$?; \
	    if [ "$$want" = pass ] && [ $$status -eq 0 ]; then ok=1; \
	    elif [ "$$want" != pass ] && [ $$status -ne 0 ] && printf '%s\n' "$$out" | grep -q "$$want"; then ok=1; \
	    else ok=0; fi; \
	    if [ $$ok -eq 1 ]; then echo "test-pnr-clocks: ok $$text"; passed=$$((passed + 1)); \
	    else echo "test-pnr-clocks: FAIL $$text"; printf '%s\n' "$$out" | tail -8; failed=$$((failed + 1)); fi; }; \
	expect pass "quiet clocks with bounded crossings pass" \
	    $(PNR_CLOCKS) --pnr-log $(PNR_CASES)/clocks_good.log --pnr-report $(PNR_CASES)/good_report.json; \
	expect "own-domain path in the log" "core_90 with an own-domain path and no Fmax line fails" \
	    $(PNR_CLOCKS) --pnr-log $(PNR_CASES)/clocks_own_path.log; \
	expect "own-domain path in the report" "core_90 with an own-domain path in report.json fails" \
	    $(PNR_CLOCKS) --pnr-log $(PNR_CASES)/clocks_good.log --pnr-report $(PNR_CASES)/own_path_report.json; \
	expect "exceeds its bound of 3.85 ns" "a crossing from core_90 over its bound fails" \
	    $(PNR_CLOCKS) --pnr-log $(PNR_CASES)/clocks_over_bound.log; \
	expect "no Max delay table" "a log without crossing delays fails" \
	    $(PNR_CLOCKS) --pnr-log $(PNR_CASES)/clocks_no_delays.log; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# Hold check of every routed seed, written beside its log for the summary
hold-seed-%:
	@echo "hold: seed $*"
	@$(HOLD_CHECK) --sdf $(FLOW_DIR)/seed$*/routed.sdf --report $(FLOW_DIR)/seed$*/report.json \
	    --lpf $(LPF) --crossings constraints/crossings.tsv --out $(FLOW_DIR)/seed$*/hold.txt

hold-seeds:
	@status=0; for seed in $(SEEDS); do $(MAKE) -s hold-seed-$$seed || status=1; done; exit $$status

# Crossing, clock-rule and receive-spread checks of one routed seed, each written
# beside its log for the summary; a failing check leaves its output there
check-seed-%:
	@echo "pnr-checks: seed $*"
	@$(MAKE) -s hold-seed-$* || true
	@$(PYTHON) scripts/crossings.py --require-all $(FLOW_DIR)/seed$*/pnr.log > $(FLOW_DIR)/seed$*/crossings.txt 2>&1 || true
	@$(PNR_CLOCKS) --pnr-log $(FLOW_DIR)/seed$*/pnr.log --pnr-report $(FLOW_DIR)/seed$*/report.json \
	    > $(FLOW_DIR)/seed$*/clocks.txt 2>&1 || true
	@$(RX_SPREAD) --verbose $(FLOW_DIR)/seed$* > $(FLOW_DIR)/seed$*/spread.txt 2>&1 || true
	@for name in hold crossings clocks spread; do \
	    printf '    %-10s %s\n' $$name "$$(tail -n 1 $(FLOW_DIR)/seed$*/$$name.txt)"; done

# Every check on every seed, then the release rule: every seed routed in its time, the
# committed seed with 5% on every clock, and two others
pnr-checks:
	@for seed in $(SEEDS); do $(MAKE) -s check-seed-$$seed; done
	@$(PYTHON) scripts/pnr_summary.py $(addprefix $(FLOW_DIR)/seed,$(SEEDS)) --committed $(SEED) \
	    --others 2 --margin 5 --all-routed
