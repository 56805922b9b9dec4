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
HISTOGRAM_TB_MODEL_HEADERS = $(sort $(wildcard model/include/ballast/*.h))
HISTOGRAM_TB_MODEL = $(patsubst model/src/%.cpp,$(TB_UNITS_DIR)/histogram_model/%.o,$(sort $(wildcard model/src/*.cpp)))
HISTOGRAM_TB_SOURCES = $(CURDIR)/tb/histogram/histogram_tb.cpp $(addprefix $(CURDIR)/,$(HISTOGRAM_TB_MODEL))
HISTOGRAM_TB_INPUTS = $(HISTOGRAM_TB_RTL) tb/histogram/histogram_tb.cpp $(HISTOGRAM_TB_MODEL) $(HISTOGRAM_TB_MODEL_HEADERS)
HISTOGRAM_TB = $(TB_UNITS_DIR)/histogram/histogram_tb
HISTOGRAM_TB_BROKEN = $(TB_UNITS_DIR)/histogram_broken/histogram_tb

# VPI access to the public RTL lets the saturation case preset a window count
HISTOGRAM_TB_OPTIONS = --top-module histogram --vpi --public-flat-rw -o histogram_tb
HISTOGRAM_TB_CFLAGS = -CFLAGS "-std=c++17 -O2 -ffp-contract=off -DHISTOGRAM_TB_VPI -I$(CURDIR)/model/include"

# Planted faults in the SCA path, each a file and a sed edit of one of its lines: the
# high bound left out of its window, a queue that is full at 15 entries, entries taken
# after their drain began still counted, window counts that wrap, the loss flag set in
# the other bank, and energies beyond the last run bin queued by their low 12 bits
HISTOGRAM_SCA_FAULTS = bound depth late wrap lossbank beyond
HISTOGRAM_FAULT_FILE_bound = hist_window.sv
HISTOGRAM_FAULT_bound = s/12'(bin) >= low \&\& 12'(bin) <= high;/12'(bin) >= low \&\& 12'(bin) < high;/
HISTOGRAM_FAULT_FILE_depth = hist_window.sv
HISTOGRAM_FAULT_depth = s/assign queue_full = occupancy\[4\];/assign queue_full = occupancy >= 5'd15;/
HISTOGRAM_FAULT_FILE_late = hist_window.sv
HISTOGRAM_FAULT_late = s/assign head_late  = .*/assign head_late  = 1'b0;/
HISTOGRAM_FAULT_FILE_wrap = hist_window.sv
HISTOGRAM_FAULT_wrap = s/if (count_write && !sum\[COUNT_BITS\])/if (count_write)/
HISTOGRAM_FAULT_FILE_lossbank = hist_window.sv
HISTOGRAM_FAULT_lossbank = s/stage\[BIN_BITS\] == 1'(b)/stage[BIN_BITS] != 1'(b)/
HISTOGRAM_FAULT_FILE_beyond = histogram.sv
HISTOGRAM_FAULT_beyond = s/sca_mode && !pix_late && !run_over;/sca_mode \&\& !pix_late;/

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

# Compile the ballast model once for every histogram testbench build
$(TB_UNITS_DIR)/histogram_model/%.o: model/src/%.cpp $(HISTOGRAM_TB_MODEL_HEADERS)
	@mkdir -p $(@D)
	@$(CXX) -std=c++17 -O2 -ffp-contract=off -Imodel/include -c $< -o $@

# Build each testbench only when the content of its inputs changes
$(CHANNEL_TB): tb-units-build
	@mkdir -p $(@D)
	@scripts/cached.sh $(@D)/build.stamp $@ -- $(CHANNEL_TB_INPUTS) -- \
	    $(TB_UNITS_VERILATOR) --top-module channel -Mdir $(@D) -o channel_tb $(CHANNEL_TB_RTL) \
	    $(CURDIR)/tb/channel/channel_tb.cpp $(addprefix $(CURDIR)/,$(CHANNEL_TB_MODEL)) \
	    -CFLAGS "-std=c++17 -O2 -ffp-contract=off -I$(CURDIR)/model/include $(CHANNEL_TB_LATENCY)" \
	    > $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }

$(HISTOGRAM_TB): tb-units-build $(HISTOGRAM_TB_MODEL)
	@mkdir -p $(@D)
	@scripts/cached.sh $(@D)/build.stamp $@ -- $(HISTOGRAM_TB_INPUTS) -- \
	    $(TB_UNITS_VERILATOR) $(HISTOGRAM_TB_OPTIONS) -Mdir $(@D) $(HISTOGRAM_TB_RTL) \
	    $(HISTOGRAM_TB_SOURCES) $(HISTOGRAM_TB_CFLAGS) \
	    > $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }

# Same testbench on a histogram whose read-modify-write loses the colliding write
$(HISTOGRAM_TB_BROKEN): tb-units-build $(HISTOGRAM_TB_MODEL)
	@mkdir -p $(@D)
	@scripts/cached.sh $(@D)/build.stamp $@ -- $(HISTOGRAM_TB_INPUTS) -- \
	    $(TB_UNITS_VERILATOR) -DHIST_BREAK_FORWARDING $(HISTOGRAM_TB_OPTIONS) -Mdir $(@D) \
	    $(HISTOGRAM_TB_RTL) $(HISTOGRAM_TB_SOURCES) $(HISTOGRAM_TB_CFLAGS) \
	    > $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }

# Same testbench on a copy of the RTL with one planted SCA fault. The copy must differ
# from the RTL in exactly one line, so a fault whose line has changed fails the build.
$(TB_UNITS_DIR)/histogram_fault_%/histogram_tb: tb-units-build $(HISTOGRAM_TB_MODEL)
	@[ -n "$(HISTOGRAM_FAULT_FILE_$*)" ] && [ -f rtl/histogram/$(HISTOGRAM_FAULT_FILE_$*) ] \
	    || { echo "histogram fault $*: no RTL file named for it"; exit 1; }
	@mkdir -p $(@D)/rtl
	@cp $(HISTOGRAM_TB_RTL) $(@D)/rtl/
	@sed -i "$(HISTOGRAM_FAULT_$*)" $(@D)/rtl/$(HISTOGRAM_FAULT_FILE_$*)
	@changed=$$(diff rtl/histogram/$(HISTOGRAM_FAULT_FILE_$*) $(@D)/rtl/$(HISTOGRAM_FAULT_FILE_$*) | grep -c '^>'); \
	[ "$$changed" = 1 ] || { echo "histogram fault $*: the planted line is not in rtl/histogram/$(HISTOGRAM_FAULT_FILE_$*) once ($$changed lines changed)"; exit 1; }
	@scripts/cached.sh $(@D)/build.stamp $@ -- $(addprefix $(@D)/rtl/,$(notdir $(HISTOGRAM_TB_RTL))) \
	    tb/histogram/histogram_tb.cpp $(HISTOGRAM_TB_MODEL) $(HISTOGRAM_TB_MODEL_HEADERS) -- \
	    $(TB_UNITS_VERILATOR) $(HISTOGRAM_TB_OPTIONS) -Mdir $(@D) $(addprefix $(@D)/rtl/,$(notdir $(HISTOGRAM_TB_RTL))) \
	    $(HISTOGRAM_TB_SOURCES) $(HISTOGRAM_TB_CFLAGS) \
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

# Passes only when a wrong expected count is reported, when every case fails on a wrong
# expected count of its own, when the broken forwarding fails a case that passes on the
# unbroken histogram, and when each window engine fault fails an SCA case that passes
HISTOGRAM_FAULT_TBS = $(foreach fault,$(HISTOGRAM_SCA_FAULTS),$(TB_UNITS_DIR)/histogram_fault_$(fault)/histogram_tb)

test-histogram-selfcheck: $(HISTOGRAM_TB) $(HISTOGRAM_TB_BROKEN) $(HISTOGRAM_FAULT_TBS)
	$(call tb_units_expect_failure,$(HISTOGRAM_TB) +inject-error,$(TB_UNITS_DIR)/histogram_selfcheck.log)
	@timeout $(TB_UNITS_TIMEOUT) $(HISTOGRAM_TB) +inject-each > $(TB_UNITS_DIR)/histogram_inject_each.log 2>&1; \
	cases=$$(grep -Ec '^(pass|FAIL): ' $(TB_UNITS_DIR)/histogram_inject_each.log); \
	caught=$$(grep -c 'injected error caught' $(TB_UNITS_DIR)/histogram_inject_each.log); \
	tail -n 1 $(TB_UNITS_DIR)/histogram_inject_each.log | grep -Eq "^0 passed, $$cases failed$$" && [ "$$caught" -eq "$$cases" ] \
	    || { echo "$@: FAIL, $$caught of $$cases cases caught their own injected error"; \
	         grep '^pass: ' $(TB_UNITS_DIR)/histogram_inject_each.log; exit 1; }; \
	echo "$@: pass, each of the $$cases cases caught its own injected error"
	@timeout $(TB_UNITS_TIMEOUT) $(HISTOGRAM_TB) > $(TB_UNITS_DIR)/histogram_reference.log 2>&1; \
	grep '^pass: ' $(TB_UNITS_DIR)/histogram_reference.log | sed 's/ (.*//' | sort > $(TB_UNITS_DIR)/histogram_reference.pass; \
	for build in broken $(addprefix fault_,$(HISTOGRAM_SCA_FAULTS)); do \
	    log=$(TB_UNITS_DIR)/histogram_$$build.log; \
	    timeout $(TB_UNITS_TIMEOUT) $(TB_UNITS_DIR)/histogram_$$build/histogram_tb > $$log 2>&1; \
	    tail -n 1 $$log | grep -Eq '^[0-9]+ passed, [1-9][0-9]* failed$$' \
	        || { echo "$@: FAIL, the $$build histogram run did not end with failed cases"; exit 1; }; \
	    grep '^pass: ' $$log | sed 's/ (.*//' | sort > $${log%.log}.pass; \
	    caught=$$(comm -23 $(TB_UNITS_DIR)/histogram_reference.pass $${log%.log}.pass | sed 's/^pass: //'); \
	    if [ $$build != broken ]; then caught=$$(echo "$$caught" | grep '^SCA' || true); fi; \
	    [ -n "$$caught" ] || { echo "$@: FAIL, $$build fails no case that passes otherwise"; exit 1; }; \
	    echo "$@: $$build fails $$(echo "$$caught" | wc -l) cases that pass otherwise: $$(echo "$$caught" | paste -sd, -)"; \
	done
	@echo "$@: pass"
