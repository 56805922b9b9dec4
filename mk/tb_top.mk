# Top-level testbench against the reference model

TB_TOP_DIR       := $(BUILD)/tb_top
TB_TOP_CASES     := $(TB_TOP_DIR)/cases
TB_TOP_TIMEOUT   ?= 480
TB_TOP_FULL_TIMEOUT ?= 5400
TB_TOP_SCENARIOS ?= a,d,e,b,c
TB_TOP_FULL_SCENARIOS ?= a,d,e,b,c
TB_TOP_SEED      ?= 1
TB_TOP_CORRUPT   ?=
TB_TOP_COMMA     := ,

TB_TOP_RTL     := $(filter-out rtl/proof/%,$(sort $(wildcard rtl/*/*.sv)))
TB_TOP_MODELS  := $(sort $(wildcard tb/models/*.sv))
TB_TOP_SOURCES := tb/top/tb_top.sv $(sort $(wildcard tb/top/*.svh))
TB_TOP_BIN     := $(TB_TOP_DIR)/obj/tb_top
TB_TOP_VERILATOR := verilator --binary --timing -j 4 -O2 --output-groups 0 --output-split 20000 --timescale 1ns/1ps \
                    -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN \
                    --top-module tb_top -Itb/top

.PHONY: tb-top-build tb-top-cases test-top test-top-full test-top-selfcheck

TESTS += test-top test-top-selfcheck
FULL  += test-top-full

tb-top-build: $(TB_TOP_BIN)

# Build only when the content of the sources changes
$(TB_TOP_BIN): $(TB_TOP_RTL) $(TB_TOP_MODELS) $(TB_TOP_SOURCES) mk/tb_top.mk
	@mkdir -p $(@D)
	@echo "tb-top: building the testbench"
	@scripts/cached.sh $(@D)/build.stamp $@ -- $(TB_TOP_RTL) $(TB_TOP_MODELS) $(TB_TOP_SOURCES) -- \
	    $(TB_TOP_VERILATOR) -Mdir $(@D) -o tb_top $(TB_TOP_MODELS) $(TB_TOP_RTL) tb/top/tb_top.sv \
	    > $(TB_TOP_DIR)/build.log 2>&1 || { tail -40 $(TB_TOP_DIR)/build.log; exit 1; }

# Generate a case: model stimulus, shaped for the top level, then the expected outputs
# $(1) name, $(2) generator options, $(3) shaping options
define tb_top_case
$(TB_TOP_CASES)/$(1)/expected/pixels.txt: $(MODEL_TOOL) tb/top/stimulus.py mk/tb_top.mk
	@rm -rf $(TB_TOP_CASES)/$(1)
	@mkdir -p $(TB_TOP_CASES)/$(1)
	$(MODEL_TOOL) gen --out $(TB_TOP_CASES)/$(1)/generated $(2)
	$(PYTHON) tb/top/stimulus.py --stim $(TB_TOP_CASES)/$(1)/generated.stim \
	    --regs $(TB_TOP_CASES)/$(1)/generated.regs --out $(TB_TOP_CASES)/$(1)/stimulus $(3)
	$(MODEL_TOOL) run --stim $(TB_TOP_CASES)/$(1)/stimulus.stim --regs $(TB_TOP_CASES)/$(1)/stimulus.regs \
	    --out $(TB_TOP_CASES)/$(1)/expected

TB_TOP_CASE_FILES += $(TB_TOP_CASES)/$(1)/expected/pixels.txt
endef

# Pulser on every channel at once, a sync for the pin timing
$(eval $(call tb_top_case,cal,--cycles 3600 --channels 0 --sync-at 2400 --seed 5,--pulser 700:200:8:1500))
# Several pixels on the dwell timer with list mode
$(eval $(call tb_top_case,normal,--cycles 29000 --rate 200000 --seed 11 --dwell 10000,))
# Sync on the cycle of an external advance, timestamp rollover in the first pixel
$(eval $(call tb_top_case,sync_advance,--cycles 21000 --rate 100000 --seed 12 --pixel-every 10000 --sync-at 20000 --ts-preset 0xFFFFF000,))
# Coincident pulses on ADC A and ADC B, same trace on channels 0 and 4, 1 and 5
$(eval $(call tb_top_case,coincident,--cycles 6000 --rate 150000 --seed 13 --channels 0x03,--copy 0:4$(TB_TOP_COMMA)1:5))
# Run for the reset scenarios, pulses on every channel
$(eval $(call tb_top_case,resets,--cycles 19000 --rate 150000 --seed 14 --dwell 10000,))

tb-top-cases: $(TB_TOP_CASE_FILES)

# Corrupted copy of the cases, one list record of channel 0 off by one energy LSB
$(TB_TOP_DIR)/cases_corrupt/normal/expected/list_channels.txt: $(TB_TOP_CASE_FILES)
	@rm -rf $(TB_TOP_DIR)/cases_corrupt
	@cp -r $(TB_TOP_CASES) $(TB_TOP_DIR)/cases_corrupt
	@$(PYTHON) -c "import sys; lines = open(sys.argv[1]).read().split('\n'); \
	    index = next(i for i, l in enumerate(lines) if l and not l.startswith('#')); \
	    fields = lines[index].split(); fields[2] = '%016x' % (int(fields[2], 16) ^ (1 << 32)); \
	    print('tb-top: corrupted expected record', lines[index], '->', ' '.join(fields)); \
	    lines[index] = ' '.join(fields); open(sys.argv[1], 'w').write('\n'.join(lines))" $@

TB_TOP_RUN_CASES = $(if $(TB_TOP_CORRUPT),$(TB_TOP_DIR)/cases_corrupt,$(TB_TOP_CASES))
TB_TOP_RUN_INPUTS = $(if $(TB_TOP_CORRUPT),$(TB_TOP_DIR)/cases_corrupt/normal/expected/list_channels.txt,$(TB_TOP_CASE_FILES))

# Run the testbench with log $(1), time limit $(2) and extra arguments $(3);
# pass only on a clean exit that ends with 'N passed, 0 failed'
define tb_top_run
	@mkdir -p $(TB_TOP_DIR)
	@start=$$(date +%s); \
	( timeout $(2) $(TB_TOP_BIN) +cases=$(TB_TOP_RUN_CASES) +seed=$(TB_TOP_SEED) $(3); echo $$? > $(1).status ) 2>&1 \
	    | tee $(1); \
	status=$$(cat $(1).status); \
	echo "$@: $$(( $$(date +%s) - start )) s of wall time, exit status $$status"; \
	if [ "$$status" = 124 ]; then echo "$@: timed out after $(2) s"; exit 1; fi; \
	grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(1) | tail -n 1 | grep -Eq '^[0-9]+ passed, 0 failed$$' || { echo "$@: failed"; exit 1; }; \
	[ "$$status" = 0 ] || { echo "$@: exit status $$status"; exit 1; }
endef

TB_TOP_LOG = $(TB_TOP_DIR)/$(if $(TB_TOP_CORRUPT),selfcheck,test-top).log

test-top: $(TB_TOP_BIN) $(TB_TOP_RUN_INPUTS)
	$(call tb_top_run,$(TB_TOP_LOG),$(TB_TOP_TIMEOUT),+scenarios=$(TB_TOP_SCENARIOS))

test-top-full: $(TB_TOP_BIN) $(TB_TOP_CASE_FILES)
	$(call tb_top_run,$(TB_TOP_DIR)/test-top-full.log,$(TB_TOP_FULL_TIMEOUT),+scenarios=$(TB_TOP_FULL_SCENARIOS) +full)

# Passes only when test-top with one corrupted expected record fails on that record
test-top-selfcheck: $(TB_TOP_BIN)
	@echo "test-top-selfcheck: running scenario a on a corrupted expected file, a failure is expected"
	@if $(MAKE) --no-print-directory test-top TB_TOP_CORRUPT=1 TB_TOP_SCENARIOS=a \
	        TB_TOP_DIR=$(TB_TOP_DIR) > $(TB_TOP_DIR)/selfcheck.make.log 2>&1; then \
	    echo "test-top-selfcheck: FAIL, the corrupted expected record passed"; exit 1; fi
	@grep -E '^FAIL: .*list records of channel 0' $(TB_TOP_DIR)/selfcheck.log \
	    || { tail -20 $(TB_TOP_DIR)/selfcheck.make.log; echo "test-top-selfcheck: FAIL, no failure on the corrupted record"; exit 1; }
	@tail -n 1 $(TB_TOP_DIR)/selfcheck.log
	@echo "test-top-selfcheck: pass, the corrupted expected record was caught"
