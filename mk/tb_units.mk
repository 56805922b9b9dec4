# Channel and histogram unit testbenches

TB_UNITS_DIR := $(BUILD)/tb_units
TB_UNITS_TIMEOUT ?= 180
TB_UNITS_FULL_TIMEOUT ?= 3600
TB_UNITS_VERILATOR := verilator --cc --exe --build -j 2 -O2 --x-assign unique --x-initial unique -Wno-fatal

CHANNEL_TB_RTL = $(sort $(wildcard rtl/channel/*.sv))
CHANNEL_TB_MODEL = $(sort $(wildcard model/src/*.cpp))
CHANNEL_TB_INPUTS = $(CHANNEL_TB_RTL) tb/channel/channel_tb.cpp $(CHANNEL_TB_MODEL) \
                    $(sort $(wildcard model/include/ballast/*.h))
CHANNEL_TB = $(TB_UNITS_DIR)/channel/channel_tb

# Latencies that the channel states in its header
CHANNEL_TB_LATENCY = $(shell sed -n \
    -e 's/.*localparam int *TRIGGER_LATENCY *= *\([0-9][0-9]*\).*/-DCHANNEL_TRIGGER_LATENCY=\1/p' \
    -e 's/.*localparam int *DECISION_LATENCY *= *\([0-9][0-9]*\).*/-DCHANNEL_EVENT_LATENCY=\1/p' \
    rtl/channel/channel.sv)

HISTOGRAM_TB_RTL = $(sort $(wildcard rtl/histogram/*.sv))
HISTOGRAM_TB_INPUTS = $(HISTOGRAM_TB_RTL) tb/histogram/histogram_tb.cpp
HISTOGRAM_TB = $(TB_UNITS_DIR)/histogram/histogram_tb
HISTOGRAM_TB_BROKEN = $(TB_UNITS_DIR)/histogram_broken/histogram_tb

.PHONY: tb-units-build test-channel test-channel-selfcheck test-channel-full \
        test-histogram test-histogram-selfcheck test-histogram-full

TESTS += test-channel test-channel-selfcheck test-histogram test-histogram-selfcheck
FULL += test-channel-full test-histogram-full

# Run $(1) with log $(2) and time limit $(3), passing only on a clean 'N passed, 0 failed'
define tb_units_run
	@mkdir -p $(dir $(2))
	@( timeout $(3) $(1); echo $$? > $(2).status ) 2>&1 | tee $(2)
	@status=$$(cat $(2).status); \
	if [ "$$status" = 124 ]; then echo "$@: timed out after $(3) s"; exit 1; fi; \
	tail -n 1 $(2) | grep -Eq '^[0-9]+ passed, 0 failed$$' || { echo "$@: failed (exit status $$status)"; exit 1; }; \
	[ "$$status" = 0 ] || { echo "$@: exit status $$status"; exit 1; }
endef

# Run $(1) with log $(2), passing only when it fails and reports the injected error
define tb_units_expect_failure
	@mkdir -p $(dir $(2))
	@( timeout $(TB_UNITS_TIMEOUT) $(1); echo $$? > $(2).status ) 2>&1 | tee $(2)
	@status=$$(cat $(2).status); \
	[ "$$status" = 1 ] || { echo "$@: FAIL, exit status $$status instead of 1"; exit 1; }; \
	tail -n 1 $(2) | grep -Eq '^[0-9]+ passed, [1-9][0-9]* failed$$' || { echo "$@: FAIL, no failed test"; exit 1; }; \
	grep -q 'injected error caught' $(2) || { echo "$@: FAIL, the injected error was not reported"; exit 1; }; \
	echo "$@: pass, the injected error was caught"
endef

tb-units-build:

# Build each testbench only when the content of its inputs changes
$(CHANNEL_TB): tb-units-build
	@mkdir -p $(@D)
	@scripts/cached.sh $(@D)/build.stamp $@ -- $(CHANNEL_TB_INPUTS) -- \
	    $(TB_UNITS_VERILATOR) --top-module channel -Mdir $(@D) -o channel_tb $(CHANNEL_TB_RTL) \
	    $(CURDIR)/tb/channel/channel_tb.cpp $(addprefix $(CURDIR)/,$(CHANNEL_TB_MODEL)) \
	    -CFLAGS "-std=c++17 -O2 -ffp-contract=off -I$(CURDIR)/model/include $(CHANNEL_TB_LATENCY)" \
	    > $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }

$(HISTOGRAM_TB): tb-units-build
	@mkdir -p $(@D)
	@scripts/cached.sh $(@D)/build.stamp $@ -- $(HISTOGRAM_TB_INPUTS) -- \
	    $(TB_UNITS_VERILATOR) --top-module histogram -Mdir $(@D) -o histogram_tb $(HISTOGRAM_TB_RTL) \
	    $(CURDIR)/tb/histogram/histogram_tb.cpp -CFLAGS "-std=c++17 -O2" \
	    > $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }

# Same testbench on a histogram whose read-modify-write loses the colliding write
$(HISTOGRAM_TB_BROKEN): tb-units-build
	@mkdir -p $(@D)
	@scripts/cached.sh $(@D)/build.stamp $@ -- $(HISTOGRAM_TB_INPUTS) -- \
	    $(TB_UNITS_VERILATOR) -DHIST_BREAK_FORWARDING --top-module histogram -Mdir $(@D) -o histogram_tb \
	    $(HISTOGRAM_TB_RTL) $(CURDIR)/tb/histogram/histogram_tb.cpp -CFLAGS "-std=c++17 -O2" \
	    > $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }

test-channel: $(CHANNEL_TB)
	$(call tb_units_run,$(CHANNEL_TB),$(TB_UNITS_DIR)/channel.log,$(TB_UNITS_TIMEOUT))

test-channel-full: $(CHANNEL_TB)
	$(call tb_units_run,$(CHANNEL_TB) +full,$(TB_UNITS_DIR)/channel_full.log,$(TB_UNITS_FULL_TIMEOUT))

# Passes only when a wrong expected energy is reported
test-channel-selfcheck: $(CHANNEL_TB)
	$(call tb_units_expect_failure,$(CHANNEL_TB) +inject-error +case=amplitude,$(TB_UNITS_DIR)/channel_selfcheck.log)

test-histogram: $(HISTOGRAM_TB)
	$(call tb_units_run,$(HISTOGRAM_TB),$(TB_UNITS_DIR)/histogram.log,$(TB_UNITS_TIMEOUT))

test-histogram-full: $(HISTOGRAM_TB)
	$(call tb_units_run,$(HISTOGRAM_TB) +full +seed=2,$(TB_UNITS_DIR)/histogram_full.log,$(TB_UNITS_FULL_TIMEOUT))

# Passes only when a wrong expected count is reported, and when the broken forwarding
# fails a case that passes on the unbroken histogram
test-histogram-selfcheck: $(HISTOGRAM_TB) $(HISTOGRAM_TB_BROKEN)
	$(call tb_units_expect_failure,$(HISTOGRAM_TB) +inject-error,$(TB_UNITS_DIR)/histogram_selfcheck.log)
	@timeout $(TB_UNITS_TIMEOUT) $(HISTOGRAM_TB) > $(TB_UNITS_DIR)/histogram_reference.log 2>&1; \
	timeout $(TB_UNITS_TIMEOUT) $(HISTOGRAM_TB_BROKEN) > $(TB_UNITS_DIR)/histogram_broken.log 2>&1; \
	tail -n 1 $(TB_UNITS_DIR)/histogram_broken.log | grep -Eq '^[0-9]+ passed, [1-9][0-9]* failed$$' \
	    || { echo "$@: FAIL, the broken histogram run did not end with failed cases"; exit 1; }; \
	grep '^pass: ' $(TB_UNITS_DIR)/histogram_reference.log | sed 's/ (.*//' | sort > $(TB_UNITS_DIR)/histogram_reference.pass; \
	grep '^pass: ' $(TB_UNITS_DIR)/histogram_broken.log | sed 's/ (.*//' | sort > $(TB_UNITS_DIR)/histogram_broken.pass; \
	caught=$$(comm -23 $(TB_UNITS_DIR)/histogram_reference.pass $(TB_UNITS_DIR)/histogram_broken.pass | wc -l); \
	[ "$$caught" -gt 0 ] || { echo "$@: FAIL, broken forwarding fails no case that passes otherwise"; exit 1; }; \
	echo "$@: pass, broken forwarding fails $$caught cases that pass on the unbroken histogram"
