# Top-level testbench against the reference model

TB_TOP_DIR       := $(BUILD)/tb_top
TB_TOP_CASES     := $(TB_TOP_DIR)/cases
# Wall-clock limits of the CI runs. The testbench stops itself at its simulated time
# limit; these only stop a hung process. They are about six times the wall time of
# each run on an idle 15-core machine, since CI on a busy host has taken 2.5 times as
# long (runs/release/ci.md).
TB_TOP_TIMEOUT   ?= 2700
TB_TOP_FULL_TIMEOUT ?= 5400
TB_TOP_SCENARIOS ?= a,d,e,b,c
TB_TOP_FULL_SCENARIOS ?= a,d,e,b,c,p,q
# simulated time limit of test-top-full: the full scenario c alone runs past the
# testbench's default of 20 ms
TB_TOP_FULL_SIM_US ?= 150000
TB_TOP_SEED      ?= 1
TB_TOP_EXTRA_SCENARIOS ?= f,g,h,i,j,k,l,m,n,o
TB_TOP_EXTRA_TIMEOUT   ?= 2700
TB_TOP_COUNTERS_SCENARIOS ?= r,s,t,u,v,bridge_write,bridge_record,cal_edge
TB_TOP_COUNTERS_TIMEOUT   ?= 2700
TB_TOP_SCA_SCENARIOS ?= w,x,y,z,late
TB_TOP_SCA_TIMEOUT   ?= 2700
TB_TOP_RESETS_SCENARIOS ?= p,q
TB_TOP_RESETS_TIMEOUT   ?= 2700
TB_TOP_BRIDGE_SCENARIOS ?= bridge_stop,bridge_read_stop,bridge_drain
TB_TOP_BRIDGE_RUNS      ?= 3
TB_TOP_BRIDGE_CASES     ?= cut1:high,cut3:low,edges0:low,edges1:high,edges3:low
TB_TOP_BRIDGE_TIMEOUT   ?= 2700
TB_TOP_BRIDGE_FULL_RUNS ?= 30
TB_TOP_BRIDGE_FULL_TIMEOUT ?= 10800
TB_TOP_CORRUPT   ?=
TB_TOP_COMMA     := ,

TB_TOP_RTL     := $(filter-out rtl/proof/%,$(sort $(wildcard rtl/*/*.sv)))
TB_TOP_MODELS  := $(sort $(wildcard tb/models/*.sv))
TB_TOP_SOURCES := tb/top/tb_top.sv $(sort $(wildcard tb/top/*.svh))
TB_TOP_BIN     := $(TB_TOP_DIR)/obj/tb_top
TB_TOP_VERILATOR := verilator --binary --timing -j 8 -O2 --output-groups 0 --output-split 20000 --timescale 1ns/1ps \
                    -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN \
                    --top-module tb_top -Itb/top

.PHONY: tb-top-build tb-top-cases test-top test-top-full test-top-selfcheck test-top-extra \
        test-top-extra-selfcheck test-top-counters test-top-counters-selfcheck test-top-sca test-top-sca-selfcheck test-top-resets \
        test-top-resets-selfcheck test-top-bridge-fall test-top-bridge test-top-bridge-selfcheck \
        test-top-bridge-full test-top-bridge-edges

TESTS += test-top test-top-selfcheck test-top-extra test-top-counters test-top-sca test-top-sca-selfcheck \
         test-top-resets test-top-resets-selfcheck test-top-bridge test-top-bridge-selfcheck
FULL  += test-top-full test-top-extra-selfcheck test-top-counters-selfcheck test-top-bridge-fall \
         test-top-bridge-full test-top-bridge-edges

tb-top-build: $(TB_TOP_BIN)

# Build only when the content of the sources changes
$(TB_TOP_BIN): $(TB_TOP_RTL) $(TB_TOP_MODELS) $(TB_TOP_SOURCES) mk/tb_top.mk
	@mkdir -p $(@D)
	@echo "tb-top: building the testbench"
	@scripts/cached.sh $(@D)/build.stamp $@ -- $(TB_TOP_RTL) $(TB_TOP_MODELS) $(TB_TOP_SOURCES) -- \
	    $(TB_TOP_VERILATOR) -Mdir $(@D) -o tb_top $(TB_TOP_MODELS) $(TB_TOP_RTL) tb/top/tb_top.sv \
	    > $(TB_TOP_DIR)/build.log 2>&1 || { tail -40 $(TB_TOP_DIR)/build.log; exit 1; }

# Generate a case: model stimulus, shaped for the top level, then the expected outputs
# $(1) name, $(2) generator options, $(3) shaping options, $(4) host file,
# $(5) more model options, $(6) list of case files to join,
# $(7) host file of the model when it differs from the testbench's
define tb_top_case
$(TB_TOP_CASES)/$(1)/expected/pixels.txt: $(MODEL_TOOL) tb/top/stimulus.py mk/tb_top.mk $(4) $(7)
	@rm -rf $(TB_TOP_CASES)/$(1)
	@mkdir -p $(TB_TOP_CASES)/$(1)
	$(MODEL_TOOL) gen --out $(TB_TOP_CASES)/$(1)/generated $(2)
	$(PYTHON) tb/top/stimulus.py --stim $(TB_TOP_CASES)/$(1)/generated.stim \
	    --regs $(TB_TOP_CASES)/$(1)/generated.regs --out $(TB_TOP_CASES)/$(1)/stimulus $(3)
	$(if $(4),cp $(4) $(TB_TOP_CASES)/$(1)/host.txt)
	$(if $(7),cp $(7) $(TB_TOP_CASES)/$(1)/model_host.txt)
	$(MODEL_TOOL) run --stim $(TB_TOP_CASES)/$(1)/stimulus.stim --regs $(TB_TOP_CASES)/$(1)/stimulus.regs \
	    --out $(TB_TOP_CASES)/$(1)/expected $(if $(or $(7),$(4)),--host $(or $(7),$(4))) $(5)

$(or $(6),TB_TOP_CASE_FILES) += $(TB_TOP_CASES)/$(1)/expected/pixels.txt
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

# Short filters, so that 1.3 Mcps per channel gives a list rate of about 8 Mcps
TB_TOP_FAST_LIST := --set-channels 00=10800202 --set-channels 02=00100400 \
    $(foreach shape,08 10 18 20,--set-channels $(shape)=00010004) \
    $(foreach capture,09 11 19 21,--set-channels $(capture)=00000000) \
    $(foreach window,0a 12 1a 22,--set-channels $(window)=00060007) \
    $(foreach gain,0c 14 1c 24,--set-channels $(gain)=00010000)
TB_TOP_FAST_GEN := --rate 1300000 --ev-per-count 16 --thr 200

# Full list rate, stalls of 120 us and 150 us, advances every 20,000 cycles; the model
# leaves the list unread over the windows measured on the design
$(eval $(call tb_top_case,list_stall,--cycles 64000 $(TB_TOP_FAST_GEN) --seed 31 --dwell 20000,$(TB_TOP_FAST_LIST),tests/cases/top/list_stall.host,,TB_TOP_EXTRA_CASE_FILES,tests/cases/top/list_stall_model.host))
# Full list rate, a 769 us stall that fills the 4,096-record list FIFO before the
# timestamp rollover at cycle 45,000
$(eval $(call tb_top_case,rollover,--cycles 60000 $(TB_TOP_FAST_GEN) --seed 32 --ts-preset 0xFFFF5038,$(TB_TOP_FAST_LIST),tests/cases/top/rollover.host,,TB_TOP_EXTRA_CASE_FILES))
# External advances, three of them while the drain of pixel 0 is blocked
$(eval $(call tb_top_case,overrun,--cycles 29500 --rate 100000 --seed 33,--advance-at 2500$(TB_TOP_COMMA)6000$(TB_TOP_COMMA)6300$(TB_TOP_COMMA)6600$(TB_TOP_COMMA)19000 --set 1002=00000001,tests/cases/top/overrun.host,,TB_TOP_EXTRA_CASE_FILES))
# Pulser on channel 2 and an inhibit pulse inside the trace window
$(eval $(call tb_top_case,trace,--cycles 4000 --channels 0 --seed 34,--pulser 1500:150:4:1500 --pulser-channels 0x04 --inhibit-pulse 2:1750:20,,--probe 2,TB_TOP_EXTRA_CASE_FILES))

# Gate low in every pixel and across two advances, inhibit pulses whose hold
# crosses an advance or falls in the run start, list and gate on
$(eval $(call tb_top_case,gate,--cycles 29000 --rate 200000 --seed 41 --dwell 10000,--set 1000=0000000C \
    --gate-low 300:600 --gate-low 3000:1500 --gate-low 9400:1200 --gate-low 13000:1500 --gate-low 19700:600 \
    --gate-low 23000:1500 --inhibit-pulse 1:9850:50 --inhibit-pulse 2:19990:4 --inhibit-pulse 3:100:30 \
    --inhibit-pulse 5:25000:300 --inhibit-pulse 6:5000:10 --inhibit-pulse 7:19700:100,,,TB_TOP_COUNTERS_CASE_FILES))
# External advances: one in the run start, two 64 cycles apart and one that
# waits, a sync in the merged pixel, then advances every 8 cycles over STOP
$(eval $(call tb_top_case,advances,--cycles 34000 --rate 150000 --seed 42 --sync-at 17000,--set 1002=00000001 \
    --advance-at 300$(TB_TOP_COMMA)11000$(TB_TOP_COMMA)11064$(TB_TOP_COMMA)11100$(TB_TOP_COMMA)22000 \
    --tail-advances 33970:34200:8,,,TB_TOP_COUNTERS_CASE_FILES))
# Dwell timer at its 2,048-cycle minimum, the drain of pixel 0 held by a host stall
$(eval $(call tb_top_case,stall_overrun,--cycles 26000 --rate 100000 --seed 43 --dwell 2048,,tests/cases/top/stall_overrun.host,,TB_TOP_COUNTERS_CASE_FILES))
# A step on every channel from 240 cycles before STOP, so that each has an
# event in its decision queue at STOP
$(eval $(call tb_top_case,stop_flush,--cycles 19000 --rate 150000 --seed 44 --dwell 10000,--stop-steps 240:20:1500,,,TB_TOP_COUNTERS_CASE_FILES))

# SCA windows in run spectrum bins at RUN_SHIFT 0, 2 eV a bin: Mn K-alpha twice, K-beta,
# every bin, overlapping bands, single bins at both ends and in the peak, two windows off
# (low above high) and window 15 left at its reset value
TB_TOP_SCA := --sca 1 --windows 2900-3000,3200-3290,0-4095,2000-3999,4095-0,4095-4095,0-0,500-1999,2949-2949,3001-3000,4000-4095,1-1000,2900-3000,0-2899,3001-4095
TB_TOP_SCA_SHIFT := --set 1012=00000002

# SCA run on external advances: list and gate on, gate low across two advances, inhibit
# pulses in the run start and across advances, two advances 64 cycles apart
$(eval $(call tb_top_case,sca_map,--cycles 30000 --rate 200000 --seed 51 $(TB_TOP_SCA),$(TB_TOP_SCA_SHIFT) \
    --set 1000=0000000C --set 1002=00000009 --advance-at 300$(TB_TOP_COMMA)9000$(TB_TOP_COMMA)9064$(TB_TOP_COMMA)18000 \
    --gate-low 2000:800 --gate-low 8800:400 --gate-low 17500:1000 --gate-low 25000:600 --inhibit-pulse 1:8990:30 \
    --inhibit-pulse 3:100:30 --inhibit-pulse 6:17990:20 --inhibit-pulse 2:26000:200,,,TB_TOP_SCA_CASE_FILES))
# Spectrum run with list mode beside the SCA runs, long enough for the registers of the
# next run to be written while it runs
$(eval $(call tb_top_case,mode_spectrum,--cycles 12000 --rate 200000 --seed 55 --dwell 10000,,,,TB_TOP_SCA_CASE_FILES))
# SCA runs on the dwell timer at its 2,048-cycle minimum
$(eval $(call tb_top_case,sca_dwell,--cycles 12000 --rate 300000 --seed 52 --dwell 2048 $(TB_TOP_SCA),$(TB_TOP_SCA_SHIFT),,,TB_TOP_SCA_CASE_FILES))
$(eval $(call tb_top_case,sca_sums,--cycles 10000 --rate 250000 --seed 53 --dwell 2048 $(TB_TOP_SCA),$(TB_TOP_SCA_SHIFT),,,TB_TOP_SCA_CASE_FILES))
# A pulser step on every channel 120 cycles before the advance at 10,000, whose
# increments the forced end of the swap hold makes late, list off
$(eval $(call tb_top_case,late_spectrum,--cycles 14000 --channels 0 --seed 54 --dwell 10000 --list 0,--pulser 8680:1200:5:700,,,TB_TOP_SCA_CASE_FILES))
$(eval $(call tb_top_case,late_sca,--cycles 14000 --channels 0 --seed 54 --dwell 10000 --list 0 $(TB_TOP_SCA),$(TB_TOP_SCA_SHIFT) \
    --pulser 8680:1200:5:700,,,TB_TOP_SCA_CASE_FILES))

# Spectrum run without list mode, five pulses on every channel, for the bridge clock stops
$(eval $(call tb_top_case,bridge_stop,--cycles 25500 --channels 0 --seed 61 --dwell 3000 --list 0,--pulser 700:2000:5:1500,,,TB_TOP_BRIDGE_CASE_FILES))
# Spectrum run without list mode on the dwell timer at 16,000 cycles, pulses on every
# channel, for the drain at a host that refuses edges. STOP comes 1,000 cycles after the
# third advance, when the second record has left even at 4 words per 10 bridge edges.
$(eval $(call tb_top_case,bridge_drain,--cycles 49000 --channels 0 --seed 62 --dwell 16000 --list 0,--pulser 700:5000:9:1500,,,TB_TOP_BRIDGE_CASE_FILES))

tb-top-cases: $(TB_TOP_CASE_FILES) $(TB_TOP_EXTRA_CASE_FILES) $(TB_TOP_COUNTERS_CASE_FILES) $(TB_TOP_SCA_CASE_FILES) \
        $(TB_TOP_BRIDGE_CASE_FILES)

# Corrupted copy of the cases, one list record of channel 0 off by one energy LSB
# and the last extension word of pixel 0 (output count of channel 7) off by one
$(TB_TOP_DIR)/cases_corrupt/normal/expected/list_channels.txt: $(TB_TOP_CASE_FILES)
	@rm -rf $(TB_TOP_DIR)/cases_corrupt
	@cp -r $(TB_TOP_CASES) $(TB_TOP_DIR)/cases_corrupt
	@$(PYTHON) -c "import sys; lines = open(sys.argv[1]).read().split('\n'); \
	    index = next(i for i, l in enumerate(lines) if l and not l.startswith('#')); \
	    fields = lines[index].split(); fields[2] = '%016x' % (int(fields[2], 16) ^ (1 << 32)); \
	    print('tb-top: corrupted expected record', lines[index], '->', ' '.join(fields)); \
	    lines[index] = ' '.join(fields); open(sys.argv[1], 'w').write('\n'.join(lines))" $@
	@$(PYTHON) -c "import sys; lines = open(sys.argv[1]).read().split('\n'); \
	    index = next(i for i, l in enumerate(lines) if l.startswith('# pixel 1 ')) - 1; \
	    print('tb-top: corrupted expected extension word', lines[index], '->', '%08x' % (int(lines[index], 16) + 1)); \
	    lines[index] = '%08x' % (int(lines[index], 16) + 1); open(sys.argv[1], 'w').write('\n'.join(lines))" \
	    $(TB_TOP_DIR)/cases_corrupt/normal/expected/pixels.txt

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
	$(call tb_top_run,$(TB_TOP_DIR)/test-top-full.log,$(TB_TOP_FULL_TIMEOUT),+scenarios=$(TB_TOP_FULL_SCENARIOS) +full +timeout_us=$(TB_TOP_FULL_SIM_US))

test-top-extra: $(TB_TOP_BIN) $(TB_TOP_CASES)/cal/expected/pixels.txt $(TB_TOP_CASES)/coincident/expected/pixels.txt \
        $(TB_TOP_EXTRA_CASE_FILES)
	$(call tb_top_run,$(TB_TOP_DIR)/test-top-extra.log,$(TB_TOP_EXTRA_TIMEOUT),+scenarios=$(TB_TOP_EXTRA_SCENARIOS))

test-top-counters: $(TB_TOP_BIN) $(TB_TOP_CASES)/cal/expected/pixels.txt $(TB_TOP_COUNTERS_CASE_FILES)
	$(call tb_top_run,$(TB_TOP_DIR)/test-top-counters.log,$(TB_TOP_COUNTERS_TIMEOUT),+scenarios=$(TB_TOP_COUNTERS_SCENARIOS))

test-top-sca: $(TB_TOP_BIN) $(TB_TOP_CASES)/cal/expected/pixels.txt $(TB_TOP_SCA_CASE_FILES)
	$(call tb_top_run,$(TB_TOP_DIR)/test-top-sca.log,$(TB_TOP_SCA_TIMEOUT),+scenarios=$(TB_TOP_SCA_SCENARIOS))

# The bridge scenarios with the bridge clock stopped on a falling edge. Outside CI:
# a cut pixel record loses one word without a count (README, known issues).
TB_TOP_BRIDGE_FALL_SCENARIOS ?= bridge_write,bridge_record

test-top-bridge-fall: $(TB_TOP_BIN) $(TB_TOP_CASES)/cal/expected/pixels.txt $(TB_TOP_COUNTERS_CASE_FILES)
	$(call tb_top_run,$(TB_TOP_DIR)/test-top-bridge-fall.log,$(TB_TOP_COUNTERS_TIMEOUT),+scenarios=$(TB_TOP_BRIDGE_FALL_SCENARIOS) +bridge_stop_on_fall)

# Bridge clock stops inside a pixel record and around the last word of a register write
TB_TOP_BRIDGE_INPUTS := $(TB_TOP_BIN) $(TB_TOP_CASES)/cal/expected/pixels.txt $(TB_TOP_BRIDGE_CASE_FILES)

test-top-bridge: $(TB_TOP_BRIDGE_INPUTS)
	$(call tb_top_run,$(TB_TOP_DIR)/test-top-bridge.log,$(TB_TOP_BRIDGE_TIMEOUT),+scenarios=$(TB_TOP_BRIDGE_SCENARIOS) \
	    +bridge_stop_runs=$(TB_TOP_BRIDGE_RUNS) +bridge_read_cases=$(TB_TOP_BRIDGE_CASES))

test-top-bridge-full: $(TB_TOP_BRIDGE_INPUTS)
	$(call tb_top_run,$(TB_TOP_DIR)/test-top-bridge-full.log,$(TB_TOP_BRIDGE_FULL_TIMEOUT),+scenarios=$(TB_TOP_BRIDGE_SCENARIOS) \
	    +bridge_stop_runs=$(TB_TOP_BRIDGE_FULL_RUNS) +bridge_read_cases=full +timeout_us=100000)

# The write cases again with a usb PLL that stops with the bridge clock, which
# measures how many bridge edges must follow the last word of a command
test-top-bridge-edges: $(TB_TOP_BRIDGE_INPUTS)
	$(call tb_top_run,$(TB_TOP_DIR)/test-top-bridge-edges.log,$(TB_TOP_BRIDGE_FULL_TIMEOUT),+scenarios=bridge_read_stop \
	    +bridge_read_cases=full +pll_coast=0)
	@grep "whole writes executed in every case from" $(TB_TOP_DIR)/test-top-bridge-edges.log \
	    || { echo "test-top-bridge-edges: no measurement in the log"; exit 1; }

# Checks that test-top-bridge-selfcheck must see failing, with the faults
# planted from tests/cases/top/bridge_stop_bad.txt
TB_TOP_BRIDGE_MUST_FAIL := \
    "UPSTREAM_DISCARD, bridge_stop run 0: every word of the cut record reaches the host before the fill run or is counted with word 3 = 0" \
    "Resets of one domain, usb, bridge_stop run 0: upstream data waits in the FIFO, so every record after the cut one arrives whole" \
    "245 FIFO mode, bridge_read_stop cut 1 high: a write cut before its last word crossed has no reply and no effect" \
    "bridge_read_stop cut 3 low: channel 2 offsets 0x00 to 0x06, channel 3 offsets 0x08 to 0x27 and SCRATCH keep their values" \
    "245 FIFO mode, bridge_read_stop edges 0 low: the write is all or nothing, one OK reply with the 32 registers written or no reply and none changed" \
    "Resets of one domain, usb, bridge_read_stop edges 1 high: a write whose 33 words crossed the bridge is executed and answered" \
    "bridge_read_stop edges 3 low: no reply to a command the host did not send" \
    "List stall budget, bridge_drain pixel 0: the record takes at most 16454 bridge edges from its header word to its last word" \
    "List stall budget, bridge_drain pixel 1: the record takes at most 16454 bridge edges from its header word to its last word" \
    "bridge_drain pixel 0: the host holds TXE_N high at 3 of every 10 bridge edges during the record" \
    "UPSTREAM_DISCARD, bridge_drain: no word discarded and no packet truncated"

test-top-bridge-selfcheck: $(TB_TOP_BRIDGE_INPUTS) tests/cases/top/bridge_stop_bad.txt
	@echo "test-top-bridge-selfcheck: running scenarios $(TB_TOP_BRIDGE_SCENARIOS) with planted faults, failures are expected"
	@timeout $(TB_TOP_BRIDGE_TIMEOUT) $(TB_TOP_BIN) +cases=$(TB_TOP_CASES) +seed=$(TB_TOP_SEED) \
	    +scenarios=$(TB_TOP_BRIDGE_SCENARIOS) +bridge_stop_runs=1 +bridge_read_cases=$(TB_TOP_BRIDGE_CASES) +selfcheck \
	    > $(TB_TOP_DIR)/bridge_selfcheck.log 2>&1; \
	    echo "test-top-bridge-selfcheck: exit status $$?"; tail -n 1 $(TB_TOP_DIR)/bridge_selfcheck.log
	@grep -Eq '^[0-9]+ passed, [0-9]+ failed$$' $(TB_TOP_DIR)/bridge_selfcheck.log \
	    || { echo "test-top-bridge-selfcheck: FAIL, the run did not finish"; exit 1; }
	@missing=0; for name in $(TB_TOP_BRIDGE_MUST_FAIL); do \
	    if grep -Fq "FAIL: $$name" $(TB_TOP_DIR)/bridge_selfcheck.log; then echo "caught: $$name"; \
	    else echo "NOT CAUGHT: $$name"; missing=$$((missing + 1)); fi; done; \
	    if [ $$missing -ne 0 ]; then echo "test-top-bridge-selfcheck: FAIL, $$missing bad inputs passed"; exit 1; fi
	@echo "test-top-bridge-selfcheck: pass, every bad input was caught"

# PLL losses and receiver resets (scenarios p and q), which test-top-full also runs
test-top-resets: $(TB_TOP_BIN) $(TB_TOP_CASE_FILES)
	$(call tb_top_run,$(TB_TOP_DIR)/test-top-resets.log,$(TB_TOP_RESETS_TIMEOUT),+scenarios=$(TB_TOP_RESETS_SCENARIOS))

# Checks that test-top-sca-selfcheck must see failing, with the faults planted
# from tests/cases/top/sca_bad.txt
TB_TOP_SCA_MUST_FAIL := \
    "w: the model gives one MERGED SCA record for the advances 64 cycles apart, five records in all" \
    "w sca_map: pixel 0 length and extension words" \
    "w sca_map: pixel 1 header" \
    "w: channels 4 to 7 of every SCA record closed before the loss of ADC B, word by word" \
    "w: live time of the lost channels at least 1,000 cycles short in one SCA record, never above the model" \
    "x: a window write in the first access after START ends BUSY" \
    "x: a window write in the start phase ends BUSY" \
    "x: every window reads back as written before START after the refused writes" \
    "x: a window write is accepted once the run has ended, and reads back" \
    "x sca_dwell: extension words summed over the run equal LIVE_TIME, INPUT_COUNT and OUTPUT_COUNT" \
    "x sca_dwell: WINDOW_LOST reads 0 in every channel" \
    "y run 2: every full record is an SCA record of 158 words" \
    "M1 z run B: window sums equal the run spectrum over each window" \
    "M1 z run C: the run spectrum read holds the run B read plus the model's spectrum of run C" \
    "M1 z run C: window sums equal the difference of the two run spectrum reads over each window" \
    "H2 late_spectrum: the forced hold end makes exactly the last event of pixel 0 in every channel late" \
    "H2 late_spectrum: the model sets the late bit in pixel 1 and no other" \
    "H2 late_spectrum: pixel 0 length and extension words" \
    "H2 late_spectrum: pixel 0 spectra" \
    "H2 late_spectrum: pixel 1 header" \
    "H2 late_spectrum: extension words summed over the run equal LIVE_TIME, INPUT_COUNT and OUTPUT_COUNT" \
    "H2 late_sca: the model sets the late bit in pixel 0 and no other" \
    "H2 late_sca: pixel 1 header" \
    "H2 late_sca: the late increment bit is set in the header of pixel 0 and no other"

test-top-sca-selfcheck: $(TB_TOP_BIN) $(TB_TOP_CASES)/cal/expected/pixels.txt $(TB_TOP_SCA_CASE_FILES) \
        tests/cases/top/sca_bad.txt
	@echo "test-top-sca-selfcheck: running scenarios $(TB_TOP_SCA_SCENARIOS) with planted faults, failures are expected"
	@timeout $(TB_TOP_SCA_TIMEOUT) $(TB_TOP_BIN) +cases=$(TB_TOP_CASES) +seed=$(TB_TOP_SEED) \
	    +scenarios=$(TB_TOP_SCA_SCENARIOS) +selfcheck > $(TB_TOP_DIR)/sca_selfcheck.log 2>&1; \
	    echo "test-top-sca-selfcheck: exit status $$?"; tail -n 1 $(TB_TOP_DIR)/sca_selfcheck.log
	@grep -Eq '^[0-9]+ passed, [0-9]+ failed$$' $(TB_TOP_DIR)/sca_selfcheck.log \
	    || { echo "test-top-sca-selfcheck: FAIL, the run did not finish"; exit 1; }
	@missing=0; for name in $(TB_TOP_SCA_MUST_FAIL); do \
	    if grep -Fq "FAIL: $$name" $(TB_TOP_DIR)/sca_selfcheck.log; then echo "caught: $$name"; \
	    else echo "NOT CAUGHT: $$name"; missing=$$((missing + 1)); fi; done; \
	    if [ $$missing -ne 0 ]; then echo "test-top-sca-selfcheck: FAIL, $$missing bad inputs passed"; exit 1; fi
	@echo "test-top-sca-selfcheck: pass, every bad input was caught"

# Checks that test-top-counters-selfcheck must see failing, with the faults
# planted from tests/cases/top/counters_bad.txt
TB_TOP_COUNTERS_MUST_FAIL := \
    "L4 r gate: extension words summed over the run equal LIVE_TIME, INPUT_COUNT and OUTPUT_COUNT" \
    "s advances: RUN_STATUS bit 9 set by the advances waiting at STOP, bit 8 clear" \
    "s advances: RUN_STATUS bit 9 cleared by writing 1" \
    "r gate: RUN_STATUS bit 9 clear after a STOP with no advance waiting" \
    "v rx_b loss: RUN_STATUS flags channels 4 to 7" \
    "r gate: the model's live time of every channel and pixel is at least 500 cycles short of word 3" \
    "s advances: the model merges the two advances 64 cycles apart and the waiting one into a record of 11,000 cycles" \
    "t stall overrun: the model merges at least eight pixels into one record" \
    "u: the model decides list events after STOP" \
    "u: LIST_FLUSH keeps bits 9:0 of a write and reads them back" \
    "L2 u: no list record after the last pixel record of the last run" \
    "L5 t stall overrun: live time of every record at most its word 3" \
    "L2 u LIST_FLUSH 1 us, run 1: exactly the list records of the run arrive after the last pixel record before it and ahead of its own" \
    "L2 u LIST_FLUSH 100 us, run 2: exactly the list records of the run arrive after the last pixel record before it and ahead of its own" \
    "L3 u: no packet interleaves another at the upstream FIFO" \
    "u: every list block is due when it begins and takes min(level, 256) records" \
    "u: no record waits longer than the flush time plus the longest packet ahead" \
    "L4 receiver loss: live time of the lost channels at least 1000 cycles short in one pixel, never above the model"

test-top-counters-selfcheck: $(TB_TOP_BIN) $(TB_TOP_CASES)/cal/expected/pixels.txt $(TB_TOP_COUNTERS_CASE_FILES) \
        tests/cases/top/counters_bad.txt
	@echo "test-top-counters-selfcheck: running scenarios $(TB_TOP_COUNTERS_SCENARIOS) with planted faults, failures are expected"
	@timeout $(TB_TOP_COUNTERS_TIMEOUT) $(TB_TOP_BIN) +cases=$(TB_TOP_CASES) +seed=$(TB_TOP_SEED) \
	    +scenarios=$(TB_TOP_COUNTERS_SCENARIOS) +selfcheck > $(TB_TOP_DIR)/counters_selfcheck.log 2>&1; \
	    echo "test-top-counters-selfcheck: exit status $$?"; tail -n 1 $(TB_TOP_DIR)/counters_selfcheck.log
	@missing=0; for name in $(TB_TOP_COUNTERS_MUST_FAIL); do \
	    if grep -Fq "FAIL: $$name" $(TB_TOP_DIR)/counters_selfcheck.log; then echo "caught: $$name"; \
	    else echo "NOT CAUGHT: $$name"; missing=$$((missing + 1)); fi; done; \
	    if [ $$missing -ne 0 ]; then echo "test-top-counters-selfcheck: FAIL, $$missing bad inputs passed"; exit 1; fi
	@echo "test-top-counters-selfcheck: pass, every bad input was caught"

# Checks that test-top-resets-selfcheck must see failing, with the faults planted
# from tests/cases/top/pll_losses_bad.txt and receiver_resets_bad.txt
TB_TOP_RESETS_MUST_FAIL := \
    "p usb PLL normal: list records of channel 0" \
    "core PLL loss: RUN_STATUS bits 7:0 clear once the receivers have restarted" \
    "rx_b reset: RUN_STATUS flags channels 4 to 7" \
    "q cal: list records of channel 0" \
    "q cal: list records of channel 4"

test-top-resets-selfcheck: $(TB_TOP_BIN) $(TB_TOP_CASE_FILES) tests/cases/top/pll_losses_bad.txt \
        tests/cases/top/receiver_resets_bad.txt
	@echo "test-top-resets-selfcheck: running scenarios $(TB_TOP_RESETS_SCENARIOS) with planted faults, failures are expected"
	@timeout $(TB_TOP_RESETS_TIMEOUT) $(TB_TOP_BIN) +cases=$(TB_TOP_CASES) +seed=$(TB_TOP_SEED) \
	    +scenarios=$(TB_TOP_RESETS_SCENARIOS) +selfcheck > $(TB_TOP_DIR)/resets_selfcheck.log 2>&1; \
	    echo "test-top-resets-selfcheck: exit status $$?"; tail -n 1 $(TB_TOP_DIR)/resets_selfcheck.log
	@missing=0; for name in $(TB_TOP_RESETS_MUST_FAIL); do \
	    if grep -Fq "FAIL: $$name" $(TB_TOP_DIR)/resets_selfcheck.log; then echo "caught: $$name"; \
	    else echo "NOT CAUGHT: $$name"; missing=$$((missing + 1)); fi; done; \
	    if [ $$missing -ne 0 ]; then echo "test-top-resets-selfcheck: FAIL, $$missing bad inputs passed"; exit 1; fi
	@echo "test-top-resets-selfcheck: pass, every bad input was caught"

# Checks that test-top-extra-selfcheck must see failing
TB_TOP_EXTRA_MUST_FAIL := \
    "R9 120 us stall without a pixel drain: no list record lost" \
    "L1 150 us stall from the start of a pixel drain: the level passes 2,048 and no list record is lost" \
    "f: every list block is due when it begins and takes min(level, 256) records" \
    "f: list block headers under 1% of the list words at the full list rate" \
    "L3 f: no packet interleaves another at the upstream FIFO" \
    "L1 g: LIST_STATUS reads 4,096 in 13 bits with the list FIFO full" \
    "R9: every list record is received or counted in a gap marker" \
    "R9: the model leaves the list unread where the design does" \
    "R9: every list record and gap marker in order as the model, with its drop counts" \
    "R7: the stall across the rollover drops records" \
    "R7: every list record and gap marker in order as the model, with its drop counts" \
    "R7: the host rebuilds the 48-bit timestamp of every received event from the markers" \
    "overrun: exactly one pixel record per advance, MERGED and OVERRUN as the model" \
    "trace: timestamp word is the first own trigger after TRACE_PRE samples" \
    "trace: the 1,024 samples equal the stimulus around the trigger" \
    "trace: trigger bit at the trigger position and at every other trigger of the channel" \
    "trace: aligned inhibit bit where the stimulus inhibits" \
    "S2 usb reset between a write header and its data: the data words are never taken as a command" \
    "S2 usb reset in a command: the cut write does not take effect" \
    "usb reset in a command: no reply to the stray words and no OK for the cut write" \
    "S5 assertion: upstream FIFO write at the core reset is low" \
    "S5: upstream FIFO write low when the core reset asserts" \
    "setup: ADC A applies the write frame built from SPI_ADDR and SPI_DATA" \
    "setup: ADC B applies the write frame built from SPI_ADDR and SPI_DATA" \
    "setup: SPI read of ADC A returns the register in SPI_DATA" \
    "setup: SPI read of ADC B returns the register in SPI_DATA" \
    "setup: SPI read of an unwritten ADC B register" \
    "setup: both ADCs see whole frames with SPI timing and no bus contention" \
    "trace own PRE 1023: header, and the timestamp word" \
    "trace own PRE 1023: the 1,024 samples equal the stimulus" \
    "trace own PRE 1023: trigger and inhibit bits" \
    "trace any PRE 0: header, and the timestamp word" \
    "trace any PRE 0: the 1,024 samples equal the stimulus" \
    "trace any PRE 0: trigger and inhibit bits" \
    "trace trig_in PRE 1023: header, and the timestamp word" \
    "trace trig_in PRE 1023: the 1,024 samples equal the stimulus" \
    "trace trig_in PRE 1023: trigger and inhibit bits" \
    "trace software PRE 0: header, and the timestamp word" \
    "trace software PRE 0: the 1,024 samples equal the stimulus" \
    "trace software PRE 0: trigger and inhibit bits" \
    "trace own PRE 0: header, and the timestamp word" \
    "trace own PRE 0: the 1,024 samples equal the stimulus" \
    "trace own PRE 0: trigger and inhibit bits" \
    "trace any PRE 1023: header, and the timestamp word" \
    "trace any PRE 1023: the 1,024 samples equal the stimulus" \
    "trace any PRE 1023: trigger and inhibit bits" \
    "trace trig_in PRE 0: header, and the timestamp word" \
    "trace trig_in PRE 0: the 1,024 samples equal the stimulus" \
    "trace trig_in PRE 0: trigger and inhibit bits" \
    "trace software PRE 1023: header, and the timestamp word" \
    "trace software PRE 1023: the 1,024 samples equal the stimulus" \
    "trace software PRE 1023: trigger and inhibit bits" \
    "F7 ctrl reset: no port takes a transfer while ctrl or the bridge FIFOs are in reset" \
    "F7: no port takes a transfer while the logic behind it is in reset, over the whole run" \
    "ctrl reset: commands flushed by the reset are never executed" \
    "ctrl reset: ADC A drops the SPI frame cut by the reset" \
    "n coincident: list records of channel 0" \
    "o cal: list records of channel 0"

# Run the extra scenarios on bad inputs: corrupted expected files, bad host
# schedules, stray words sent before the reset and a forced FIFO write
test-top-extra-selfcheck: $(TB_TOP_BIN) $(TB_TOP_CASES)/cal/expected/pixels.txt $(TB_TOP_EXTRA_CASE_FILES) \
        tb/top/corrupt_extra.py tests/cases/top/list_stall_bad.host tests/cases/top/rollover_bad.host \
        tests/cases/top/list_blocks_bad.txt
	@rm -rf $(TB_TOP_DIR)/cases_bad
	@cp -r $(TB_TOP_CASES) $(TB_TOP_DIR)/cases_bad
	$(PYTHON) tb/top/corrupt_extra.py $(TB_TOP_DIR)/cases_bad
	@echo "test-top-extra-selfcheck: running scenarios $(TB_TOP_EXTRA_SCENARIOS) on bad inputs, failures are expected"
	@timeout $(TB_TOP_EXTRA_TIMEOUT) $(TB_TOP_BIN) +cases=$(TB_TOP_DIR)/cases_bad +seed=$(TB_TOP_SEED) \
	    +scenarios=$(TB_TOP_EXTRA_SCENARIOS) +selfcheck > $(TB_TOP_DIR)/extra_selfcheck.log 2>&1; \
	    echo "test-top-extra-selfcheck: exit status $$?"; tail -n 1 $(TB_TOP_DIR)/extra_selfcheck.log
	@missing=0; for name in $(TB_TOP_EXTRA_MUST_FAIL); do \
	    if grep -Fq "FAIL: $$name" $(TB_TOP_DIR)/extra_selfcheck.log; then echo "caught: $$name"; \
	    else echo "NOT CAUGHT: $$name"; missing=$$((missing + 1)); fi; done; \
	    if [ $$missing -ne 0 ]; then echo "test-top-extra-selfcheck: FAIL, $$missing bad inputs passed"; exit 1; fi
	@echo "test-top-extra-selfcheck: pass, every bad input was caught"

# Passes only when test-top with one corrupted expected record fails on that record
test-top-selfcheck: $(TB_TOP_BIN)
	@echo "test-top-selfcheck: running scenario a on a corrupted expected file, a failure is expected"
	@if $(MAKE) --no-print-directory test-top TB_TOP_CORRUPT=1 TB_TOP_SCENARIOS=a \
	        TB_TOP_DIR=$(TB_TOP_DIR) > $(TB_TOP_DIR)/selfcheck.make.log 2>&1; then \
	    echo "test-top-selfcheck: FAIL, the corrupted expected record passed"; exit 1; fi
	@grep -E '^FAIL: .*list records of channel 0' $(TB_TOP_DIR)/selfcheck.log \
	    || { tail -20 $(TB_TOP_DIR)/selfcheck.make.log; echo "test-top-selfcheck: FAIL, no failure on the corrupted record"; exit 1; }
	@grep -E '^FAIL: .*pixel 0 length and extension words' $(TB_TOP_DIR)/selfcheck.log \
	    || { tail -20 $(TB_TOP_DIR)/selfcheck.make.log; echo "test-top-selfcheck: FAIL, no failure on the corrupted extension word"; exit 1; }
	@tail -n 1 $(TB_TOP_DIR)/selfcheck.log
	@echo "test-top-selfcheck: pass, the corrupted expected record and extension word were caught"
