# ADC receiver, shared cells and primitive models

RECEIVER_DIR    := $(BUILD)/receiver
RECEIVER_COMMON := rtl/common/capture_flop.sv rtl/common/sync_two_flop.sv \
                   rtl/common/gray_encode.sv rtl/common/gray_decode.sv
RECEIVER_RTL    := $(RECEIVER_COMMON) rtl/receiver/adc_receiver.sv
RECEIVER_MODELS := $(sort $(wildcard tb/models/*.sv))
RECEIVER_SMOKE  := $(RECEIVER_MODELS) $(RECEIVER_RTL) rtl/platform/adc_phy.sv \
                   rtl/platform/pll_core.sv tb/receiver/smoke_adc_receiver.sv
PRIMITIVE_SMOKE := $(RECEIVER_MODELS) rtl/platform/pll_core.sv rtl/platform/pll_usb.sv \
                   rtl/platform/pll_ctrl.sv tb/receiver/smoke_primitives.sv

.PHONY: lint-receiver smoke-receiver smoke-receiver-fault smoke-primitives smoke-primitives-fault \
        sweep-receiver sweep-receiver-edges ooc-receiver

LINTS += lint-receiver
TESTS += smoke-primitives smoke-primitives-fault smoke-receiver smoke-receiver-fault
FULL  += ooc-receiver sweep-receiver sweep-receiver-edges

$(RECEIVER_DIR):
	mkdir -p $@

# Lint the synthesized view, the simulation view and the models
lint-receiver: | $(RECEIVER_DIR)
	verilator --lint-only -Wall -DSYNTHESIS --top-module adc_receiver $(RECEIVER_RTL)
	verilator --lint-only -Wall -DSYNTHESIS --top-module sync_two_flop $(RECEIVER_COMMON)
	verilator --lint-only -Wall --timing --top-module adc_receiver $(RECEIVER_RTL)
	iverilog -g2012 -o $(RECEIVER_DIR)/lint.vvp $(RECEIVER_RTL)
	iverilog -g2012 -o $(RECEIVER_DIR)/models.vvp $(RECEIVER_MODELS)

$(RECEIVER_DIR)/primitives.vvp: $(PRIMITIVE_SMOKE) | $(RECEIVER_DIR)
	iverilog -g2012 -s smoke_primitives -o $@ $(PRIMITIVE_SMOKE)

$(RECEIVER_DIR)/primitives_fault.vvp: $(PRIMITIVE_SMOKE) | $(RECEIVER_DIR)
	iverilog -g2012 -DSMOKE_FAULT -s smoke_primitives -o $@ $(PRIMITIVE_SMOKE)

# PLL, edge clock gate, divider and gearbox models on their own
smoke-primitives: $(RECEIVER_DIR)/primitives.vvp
	vvp -n $< | tee $(RECEIVER_DIR)/primitives.log
	@grep -Eq '^[0-9]+ passed, 0 failed$$' $(RECEIVER_DIR)/primitives.log || { echo "smoke-primitives: failed"; exit 1; }

# The same run with the gearbox bits reversed must fail
smoke-primitives-fault: $(RECEIVER_DIR)/primitives_fault.vvp
	vvp -n $< > $(RECEIVER_DIR)/primitives_fault.log
	@grep -Eq '^[0-9]+ passed, [1-9][0-9]* failed$$' $(RECEIVER_DIR)/primitives_fault.log \
	    && echo "smoke-primitives-fault: reversed bit order caught" \
	    || { echo "smoke-primitives-fault: reversed bit order not caught"; exit 1; }

$(RECEIVER_DIR)/smoke.vvp: $(RECEIVER_SMOKE) | $(RECEIVER_DIR)
	iverilog -g2012 -s smoke_adc_receiver -o $@ $(RECEIVER_SMOKE)

# The phase checks of the other runs use a 128-cycle detector window to save time
SHORT_WINDOW := -P smoke_adc_receiver.WINDOW_CYCLES=128

$(RECEIVER_DIR)/smoke_early.vvp: $(RECEIVER_SMOKE) | $(RECEIVER_DIR)
	iverilog -g2012 $(SHORT_WINDOW) -P smoke_adc_receiver.FCO_FALL_SKEW_PS=-200 -s smoke_adc_receiver -o $@ $(RECEIVER_SMOKE)

$(RECEIVER_DIR)/smoke_sweep.vvp: $(RECEIVER_SMOKE) | $(RECEIVER_DIR)
	iverilog -g2012 $(SHORT_WINDOW) -s smoke_adc_receiver -o $@ $(RECEIVER_SMOKE)

$(RECEIVER_DIR)/smoke_fault.vvp: $(RECEIVER_SMOKE) | $(RECEIVER_DIR)
	iverilog -g2012 $(SHORT_WINDOW) -DSMOKE_FAULT -s smoke_adc_receiver -o $@ $(RECEIVER_SMOKE)

$(RECEIVER_DIR)/smoke_fault_clocks.vvp: $(RECEIVER_SMOKE) | $(RECEIVER_DIR)
	iverilog -g2012 $(SHORT_WINDOW) -DSMOKE_FAULT_CLOCKS -s smoke_adc_receiver -o $@ $(RECEIVER_SMOKE)

$(RECEIVER_DIR)/smoke_fault_edge.vvp: $(RECEIVER_SMOKE) | $(RECEIVER_DIR)
	iverilog -g2012 $(SHORT_WINDOW) -DSMOKE_FAULT_EDGE -s smoke_adc_receiver -o $@ $(RECEIVER_SMOKE)

$(RECEIVER_DIR)/smoke_fault_direction.vvp: $(RECEIVER_SMOKE) | $(RECEIVER_DIR)
	iverilog -g2012 -DSMOKE_FAULT_DIRECTION -s smoke_adc_receiver -o $@ $(RECEIVER_SMOKE)

# Serial ADC model through the primitive models into the receiver, with the
# frame word read as 1111000 and as 1110000, then the phase sweep
smoke-receiver: $(RECEIVER_DIR)/smoke.vvp $(RECEIVER_DIR)/smoke_early.vvp $(RECEIVER_DIR)/smoke_sweep.vvp
	vvp -n $(RECEIVER_DIR)/smoke.vvp | tee $(RECEIVER_DIR)/smoke.log
	@grep -Eq '^[0-9]+ passed, 0 failed$$' $(RECEIVER_DIR)/smoke.log || { echo "smoke-receiver: failed"; exit 1; }
	vvp -n $(RECEIVER_DIR)/smoke_early.vvp | tee $(RECEIVER_DIR)/smoke_early.log
	@grep -Eq '^[0-9]+ passed, 0 failed$$' $(RECEIVER_DIR)/smoke_early.log || { echo "smoke-receiver: failed with early FCO"; exit 1; }
	vvp -n $(RECEIVER_DIR)/smoke_sweep.vvp +sweep | tee $(RECEIVER_DIR)/smoke_sweep.log | grep -E '^(sweep|  FAIL)|passed'
	@grep -Eq '^[0-9]+ passed, 0 failed$$' $(RECEIVER_DIR)/smoke_sweep.log || { echo "smoke-receiver: phase sweep failed"; exit 1; }

# Swapped lanes, swapped core_90 and core_180 clocks, the stored edge
# opposite to the calibrated one and a delay line that steps against
# DIRECTION must each fail
smoke-receiver-fault: $(RECEIVER_DIR)/smoke_fault.vvp $(RECEIVER_DIR)/smoke_fault_clocks.vvp $(RECEIVER_DIR)/smoke_fault_edge.vvp \
                      $(RECEIVER_DIR)/smoke_fault_direction.vvp
	vvp -n $(RECEIVER_DIR)/smoke_fault.vvp > $(RECEIVER_DIR)/smoke_fault.log
	@grep -Eq '^[0-9]+ passed, [1-9][0-9]* failed$$' $(RECEIVER_DIR)/smoke_fault.log \
	    && echo "smoke-receiver-fault: swapped lanes caught" \
	    || { echo "smoke-receiver-fault: swapped lanes not caught"; exit 1; }
	vvp -n $(RECEIVER_DIR)/smoke_fault_clocks.vvp +sweep > $(RECEIVER_DIR)/smoke_fault_clocks.log
	@grep -Eq '^[0-9]+ passed, [1-9][0-9]* failed$$' $(RECEIVER_DIR)/smoke_fault_clocks.log \
	    && echo "smoke-receiver-fault: swapped core_90 and core_180 caught" \
	    || { echo "smoke-receiver-fault: swapped core_90 and core_180 not caught"; exit 1; }
	vvp -n $(RECEIVER_DIR)/smoke_fault_edge.vvp +sweep > $(RECEIVER_DIR)/smoke_fault_edge.log
	@grep -Eq '^[0-9]+ passed, [1-9][0-9]* failed$$' $(RECEIVER_DIR)/smoke_fault_edge.log \
	    && echo "smoke-receiver-fault: opposite stored edge caught" \
	    || { echo "smoke-receiver-fault: opposite stored edge not caught"; exit 1; }
	vvp -n $(RECEIVER_DIR)/smoke_fault_direction.vvp > $(RECEIVER_DIR)/smoke_fault_direction.log
	@grep -Eq '^[0-9]+ passed, [1-9][0-9]* failed$$' $(RECEIVER_DIR)/smoke_fault_direction.log \
	    && grep -q 'FAIL: input delay reaches tap 20' $(RECEIVER_DIR)/smoke_fault_direction.log \
	    && echo "smoke-receiver-fault: delay stepped against DIRECTION caught" \
	    || { echo "smoke-receiver-fault: delay stepped against DIRECTION not caught"; exit 1; }

# Phase sweep with the full 4,096-cycle detector window
sweep-receiver: $(RECEIVER_DIR)/smoke.vvp
	vvp -n $< +sweep | tee $(RECEIVER_DIR)/sweep.log | grep -E '^(sweep|  FAIL)|passed'
	@grep -Eq '^[0-9]+ passed, 0 failed$$' $(RECEIVER_DIR)/sweep.log || { echo "sweep-receiver: failed"; exit 1; }

# Latency with each edge stored over the core period, then near the two steps
sweep-receiver-edges: $(RECEIVER_DIR)/smoke.vvp
	vvp -n $< +edge_sweep +start=0.0 +step=0.25 +count=62 > $(RECEIVER_DIR)/edge_sweep.log
	vvp -n $< +edge_sweep +start=-0.16 +step=0.02 +count=12 >> $(RECEIVER_DIR)/edge_sweep.log
	vvp -n $< +edge_sweep +start=7.45 +step=0.025 +count=15 >> $(RECEIVER_DIR)/edge_sweep.log
	@grep '^edge sweep:' $(RECEIVER_DIR)/edge_sweep.log
	@test $$(grep -c '^edge sweep:' $(RECEIVER_DIR)/edge_sweep.log) -eq 89 \
	    || { echo "sweep-receiver-edges: not every step ran"; exit 1; }
	@! grep -Eq '^[0-9]+ passed, [1-9][0-9]* failed$$' $(RECEIVER_DIR)/edge_sweep.log \
	    || { echo "sweep-receiver-edges: failed"; exit 1; }
	@test $$(grep -Ec '^[0-9]+ passed, 0 failed$$' $(RECEIVER_DIR)/edge_sweep.log) -eq 3 \
	    || { echo "sweep-receiver-edges: a run did not finish"; exit 1; }

# Out-of-context timing at 87 MHz
ooc-receiver:
	scripts/ooc_timing.sh adc_receiver 87 $(RECEIVER_DIR)/ooc $(RECEIVER_RTL)
