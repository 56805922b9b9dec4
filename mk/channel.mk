# Channel unit: lint, smoke test and out-of-context timing

CHANNEL_DIR   := $(BUILD)/channel
CHANNEL_RTL   := $(sort $(wildcard rtl/channel/*.sv))
CHANNEL_SMOKE := tb/channel/smoke_channel.sv

.PHONY: lint-channel smoke-channel smoke-channel-fault ooc-channel proof-channel

LINTS += lint-channel
TESTS += smoke-channel smoke-channel-fault proof-channel
FULL  += ooc-channel

$(CHANNEL_DIR):
	mkdir -p $@

# Lint the simulation and the synthesis view
lint-channel: | $(CHANNEL_DIR)
	verilator --lint-only -Wall --top-module channel $(CHANNEL_RTL)
	verilator --lint-only -Wall -DSYNTHESIS --top-module channel $(CHANNEL_RTL)
	iverilog -g2012 -s channel -o $(CHANNEL_DIR)/lint.vvp $(CHANNEL_RTL) > $(CHANNEL_DIR)/lint_iverilog.log 2>&1 \
	    || { cat $(CHANNEL_DIR)/lint_iverilog.log; exit 1; }

$(CHANNEL_DIR)/smoke.vvp: $(CHANNEL_SMOKE) $(CHANNEL_RTL) | $(CHANNEL_DIR)
	iverilog -g2012 -s smoke_channel -o $@ $(CHANNEL_SMOKE) $(CHANNEL_RTL) > $(CHANNEL_DIR)/smoke_compile.log 2>&1 \
	    || { cat $(CHANNEL_DIR)/smoke_compile.log; exit 1; }

$(CHANNEL_DIR)/smoke_fault.vvp: $(CHANNEL_SMOKE) $(CHANNEL_RTL) | $(CHANNEL_DIR)
	iverilog -g2012 -DSMOKE_FAULT -s smoke_channel -o $@ $(CHANNEL_SMOKE) $(CHANNEL_RTL) \
	    > $(CHANNEL_DIR)/smoke_fault_compile.log 2>&1 || { cat $(CHANNEL_DIR)/smoke_fault_compile.log; exit 1; }

# Steps on a ramp with one inhibit pulse, energies against R_k * h
smoke-channel: $(CHANNEL_DIR)/smoke.vvp
	timeout 120 vvp -n $< | tee $(CHANNEL_DIR)/smoke.log
	@grep -Eq '^[0-9]+ passed, 0 failed$$' $(CHANNEL_DIR)/smoke.log || { echo "smoke-channel: failed"; exit 1; }

# The same run with one gain forced wrong must fail
smoke-channel-fault: $(CHANNEL_DIR)/smoke_fault.vvp
	timeout 120 vvp -n $< > $(CHANNEL_DIR)/smoke_fault.log
	@grep -Eq '^[0-9]+ passed, [1-9][0-9]* failed$$' $(CHANNEL_DIR)/smoke_fault.log \
	    && echo "smoke-channel-fault: wrong gain caught" \
	    || { echo "smoke-channel-fault: wrong gain not caught"; exit 1; }

# Out-of-context place and route at 87 MHz
ooc-channel:
	scripts/ooc_timing.sh channel 87 $(CHANNEL_DIR)/ooc $(CHANNEL_RTL)
	grep -E "TRELLIS_(COMB|FF|RAMW):" $(CHANNEL_DIR)/ooc/pnr.log | tail -n 3

# Proof that the registered trigger and search-end terms of the fast channel equal
# the plain ones, and the two broken variants that it must catch
CHANNEL_PROOF_INPUTS := tb/channel/proof_fast.sby rtl/channel/channel_fast.sv rtl/channel/channel_lutram.sv

proof-channel: $(CHANNEL_PROOF_INPUTS)
	@mkdir -p $(CHANNEL_DIR)
	@cd tb/channel && timeout 600 sby -f -d $(abspath $(CHANNEL_DIR))/proof_prove proof_fast.sby prove > /dev/null 2>&1; \
	    grep -q 'DONE (PASS, rc=0)' $(abspath $(CHANNEL_DIR))/proof_prove/logfile.txt \
	    || { echo "proof-channel: the fast channel proof did not pass"; exit 1; }
	@echo "proof-channel: the registered trigger and search-end terms equal the plain ones (k-induction)"
	@for task in broken_index broken_ready; do \
	    (cd tb/channel && timeout 600 sby -f -d $(abspath $(CHANNEL_DIR))/proof_$$task proof_fast.sby $$task > /dev/null 2>&1); \
	    if grep -q 'DONE (FAIL, rc=0)' $(CHANNEL_DIR)/proof_$$task/logfile.txt \
	        && grep -q 'failed assertion' $(CHANNEL_DIR)/proof_$$task/logfile.txt; then \
	        echo "proof-channel: $$task fails the proof, as it must"; \
	    else echo "proof-channel: $$task was not caught"; exit 1; fi; done
