# Place and route diagnosis

DIAGNOSE_CASES := tests/cases/pnr_diagnose

.PHONY: test-pnr-diagnose

TESTS += test-pnr-diagnose

# Each good case gives its diagnosis, a net on a global network stays out of it, and
# every input the script cannot read fails it
test-pnr-diagnose:
	@passed=0; failed=0; \
	expect() { want=$$1; case=$$2; text=$$3; \
	    out=$$($(PYTHON) scripts/pnr_diagnose.py $(DIAGNOSE_CASES)/$$case 2>&1); status=$$?; \
	    if [ "$$want" = FAIL ]; then [ $$status -ne 0 ] && printf '%s\n' "$$out" | grep -q "^pnr_diagnose: FAIL, .*$$text"; \
	    elif [ "$$want" = absent ]; then [ $$status -eq 0 ] && ! printf '%s\n' "$$out" | grep -q "^$$text"; \
	    else [ $$status -eq 0 ] && printf '%s\n' "$$out" | grep -q "^$$text"; fi; \
	    if [ $$? -eq 0 ]; then echo "test-pnr-diagnose: ok $$case"; passed=$$((passed + 1)); \
	    else echo "test-pnr-diagnose: FAIL $$case"; printf '%s\n' "$$out" | tail -5; failed=$$((failed + 1)); fi; }; \
	expect pass stall "diagnosis: the strict legaliser stalled on 77768 cells"; \
	expect pass slow_router1 "diagnosis: router1 did not converge, 11387 arcs left after 3488 s"; \
	expect pass routed "diagnosis: router1 converged in 1325 s"; \
	expect pass router2 "router2 nets: run.pixel_tag\[3\] on 41 overused wires"; \
	expect pass router2 "diagnosis: router2 converged after router1 did not"; \
	expect pass capped "utilisation: TRELLIS_COMB 71686 of 83640 (85%)"; \
	expect pass capped "diagnosis: router1 did not converge, 36410 arcs left after 1956 s"; \
	expect pass capped "clock: \$$glbnet\$$clk_core 62.47 MHz FAIL (estimate after placement)"; \
	expect pass capped "placement nets: g_channel\[1\].run_start_stage on general routing with fan-out 706"; \
	expect absent capped "placement nets: core_rst"; \
	expect FAIL bad_row "unparsed router1 line"; \
	expect FAIL bad_box "not a net box"; \
	expect FAIL no_log "missing .*pnr.log"; \
	expect FAIL ragged_map "rows of different lengths"; \
	expect FAIL router2_no_iterations "no router2 iteration line"; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]
