# Rate runs of the whole image

RATE_DIR           := $(BUILD)/rate
RATE_CASES         := $(RATE_DIR)/cases
RATE_TIMEOUT       ?= 3600
RATE_SIM_US        ?= 30000
RATE_SHORT_TIMEOUT ?= 1500
RATE_SHORT_SIM_US  ?= 8000
RATE_SEED          ?= 1
RATE_JOBS          ?= 4

RATE_RTL     := $(filter-out rtl/proof/%,$(sort $(wildcard rtl/*/*.sv)))
RATE_MODELS  := $(sort $(wildcard tb/models/*.sv))
RATE_SOURCES := tb/top/tb_top.sv $(sort $(wildcard tb/top/*.svh)) tb/rate/tb_rate.svh
RATE_BIN     := $(RATE_DIR)/obj/tb_top

# The top-level testbench with the rate sequence in place of its scenarios
RATE_VERILATOR := verilator --binary --timing -j 2 -O2 --output-groups 0 --output-split 20000 --timescale 1ns/1ps \
                  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN \
                  --top-module tb_top -Itb/top -Itb/rate '+define+TB_TOP_SEQUENCE="tb_rate.svh"'

.PHONY: rate-build rate-cases rate-runs rate-runs-selfcheck

FULL += rate-runs rate-runs-selfcheck

rate-build: $(RATE_BIN)

$(RATE_BIN): $(RATE_RTL) $(RATE_MODELS) $(RATE_SOURCES) mk/rate.mk
	@mkdir -p $(@D)
	@echo "rate: building the testbench"
	@scripts/cached.sh $(@D)/build.stamp $@ -- $(RATE_RTL) $(RATE_MODELS) $(RATE_SOURCES) -- \
	    $(RATE_VERILATOR) -Mdir $(@D) -o tb_top $(RATE_MODELS) $(RATE_RTL) tb/top/tb_top.sv \
	    > $(RATE_DIR)/build.log 2>&1 || { tail -40 $(RATE_DIR)/build.log; exit 1; }

# Generate a case: $(1) name, $(2) generator options, $(3) shaping options,
# $(4) host file for the model and the testbench, if any.
# The generated stimulus is removed once shaped, because it is large.
define rate_case
$(RATE_CASES)/$(1)/expected/pixels.txt: $(MODEL_TOOL) tb/top/stimulus.py mk/rate.mk $(4)
	@rm -rf $(RATE_CASES)/$(1)
	@mkdir -p $(RATE_CASES)/$(1)
	$(MODEL_TOOL) gen --out $(RATE_CASES)/$(1)/generated $(2)
	$(PYTHON) tb/top/stimulus.py --stim $(RATE_CASES)/$(1)/generated.stim \
	    --regs $(RATE_CASES)/$(1)/generated.regs --out $(RATE_CASES)/$(1)/stimulus $(3)
	@rm -f $(RATE_CASES)/$(1)/generated.stim
	$(if $(4),cp $(4) $(RATE_CASES)/$(1)/host.txt)
	$(MODEL_TOOL) run --stim $(RATE_CASES)/$(1)/stimulus.stim --regs $(RATE_CASES)/$(1)/stimulus.regs \
	    --out $(RATE_CASES)/$(1)/expected $(if $(4),--host $(4))
endef

# The same stimulus as case $(2), with the host file $(3) for the model and the testbench
define rate_variant
$(RATE_CASES)/$(1)/expected/pixels.txt: $(MODEL_TOOL) $(RATE_CASES)/$(2)/expected/pixels.txt $(3)
	@rm -rf $(RATE_CASES)/$(1)
	@mkdir -p $(RATE_CASES)/$(1)
	@ln -s ../$(2)/stimulus.stim $(RATE_CASES)/$(1)/stimulus.stim
	@ln -s ../$(2)/stimulus.regs $(RATE_CASES)/$(1)/stimulus.regs
	cp $(3) $(RATE_CASES)/$(1)/host.txt
	$(MODEL_TOOL) run --stim $(RATE_CASES)/$(1)/stimulus.stim --regs $(RATE_CASES)/$(1)/stimulus.regs \
	    --out $(RATE_CASES)/$(1)/expected --host $(3)
endef

# The same stimulus and expected files as case $(2), in a folder of its own
# for the testbench's model runs; $(3) and $(4) replace one register write
define rate_copy
$(RATE_CASES)/$(1)/expected/pixels.txt: $(MODEL_TOOL) $(RATE_CASES)/$(2)/expected/pixels.txt
	@rm -rf $(RATE_CASES)/$(1)
	@mkdir -p $(RATE_CASES)/$(1)
	@ln -s ../$(2)/stimulus.stim $(RATE_CASES)/$(1)/stimulus.stim
	$(if $(3),sed 's/^$(3) [0-9a-f]*/$(3) $(4)/' $(RATE_CASES)/$(2)/stimulus.regs > $(RATE_CASES)/$(1)/stimulus.regs,ln -s ../$(2)/stimulus.regs $(RATE_CASES)/$(1)/stimulus.regs)
	$(MODEL_TOOL) run --stim $(RATE_CASES)/$(1)/stimulus.stim --regs $(RATE_CASES)/$(1)/stimulus.regs \
	    --out $(RATE_CASES)/$(1)/expected
endef

# Short filters, so that 1.34 Mcps per channel gives 8 Mcps of accepted
# events in all, as in the top-level list_stall case
RATE_FAST_LIST := --set-channels 00=10800202 --set-channels 02=00100400 \
    $(foreach shape,08 10 18 20,--set-channels $(shape)=00010004) \
    $(foreach capture,09 11 19 21,--set-channels $(capture)=00000000) \
    $(foreach window,0a 12 1a 22,--set-channels $(window)=00060007) \
    $(foreach gain,0c 14 1c 24,--set-channels $(gain)=00010000)
RATE_FAST_GEN := --rate 1342000 --ev-per-count 16 --thr 200 --list-flush 1000

# Generate a limit case: $(1) name, $(2) generator options, $(3) the advance
# whose swap hold ends in the pulse pause that tb/rate/limit_case.py places
define rate_limit_case
$(RATE_CASES)/$(1)/expected/pixels.txt: $(MODEL_TOOL) tb/top/stimulus.py tb/rate/limit_case.py mk/rate.mk
	@rm -rf $(RATE_CASES)/$(1)
	@mkdir -p $(RATE_CASES)/$(1)
	$(MODEL_TOOL) gen --out $(RATE_CASES)/$(1)/generated $(RATE_FAST_GEN) $(2)
	$(PYTHON) tb/top/stimulus.py --stim $(RATE_CASES)/$(1)/generated.stim \
	    --regs $(RATE_CASES)/$(1)/generated.regs --out $(RATE_CASES)/$(1)/shaped $(RATE_FAST_LIST)
	@rm -f $(RATE_CASES)/$(1)/generated.stim
	$(PYTHON) tb/rate/limit_case.py --stim $(RATE_CASES)/$(1)/shaped.stim --regs $(RATE_CASES)/$(1)/shaped.regs \
	    --model $(MODEL_TOOL) --advance $(3) --out $(RATE_CASES)/$(1)/stimulus
	@rm -f $(RATE_CASES)/$(1)/shaped.stim
	$(MODEL_TOOL) run --stim $(RATE_CASES)/$(1)/stimulus.stim --regs $(RATE_CASES)/$(1)/stimulus.regs \
	    --out $(RATE_CASES)/$(1)/expected
endef

# Latency calibration, as the top-level testbench has it
$(eval $(call rate_case,cal,--cycles 3600 --channels 0 --sync-at 2400 --seed 5,--pulser 700:200:8:1500))

# 1 Mcps on every channel, 1 ms dwell, list mode, 20 full pixels and 0.3 ms more,
# so that STOP lies far from a dwell advance
$(eval $(call rate_case,rate,--cycles 1320000 --rate 1000000 --seed 41 --dwell 65000,))
$(eval $(call rate_variant,rate_budget,rate,tests/cases/rate/budget.host))
$(eval $(call rate_variant,rate_loss,rate,tests/cases/rate/loss.host))

# The same trace for 22 full pixels, with a 20 ms host stall from the first drain
$(eval $(call rate_case,rate_overrun,--cycles 1450000 --rate 1000000 --seed 41 --dwell 65000,,\
    tests/cases/rate/overrun.host))

# 8 Mcps of accepted events for 5.4 ms, 1 ms dwell, LIST_FLUSH 1 ms, with the
# pulse pause at the end of the swap hold of the advance at 2 ms
$(eval $(call rate_limit_case,limit,--cycles 350000 --seed 51 --dwell 65000,130000))
$(eval $(call rate_copy,limit_loss,limit))
$(eval $(call rate_copy,limit_drain,limit))

# SCA windows in run spectrum bins at RUN_SHIFT 2 (8 eV a bin): every bin, Mn K-alpha
# and K-beta, below and above K-alpha, a narrow band and a single bin in the peak, the
# last bin, both lines together, bin 1 and a band of continuum. Windows 11 to 15 stay off.
RATE_SCA := --sca 1 --windows 0-4095,700-775,790-830,0-699,776-4095,730-745,737-737,4095-4095,700-830,1-1,2000-3000

# SCA mapping at the 2,048-cycle dwell, 1 Mcps on every channel, list mode, 5 ms
$(eval $(call rate_case,sca,--cycles 325000 --rate 1000000 --seed 61 --dwell 2048 $(RATE_SCA),))
$(eval $(call rate_variant,sca_stall,sca,tests/cases/rate/sca_stall.host))

# Three full pixels at 1 Mcps for the self-check, and the limit case in short
$(eval $(call rate_case,rate_short,--cycles 215000 --rate 1000000 --seed 41 --dwell 65000,))
$(eval $(call rate_variant,rate_short_loss,rate_short,tests/cases/rate/short_loss.host))
$(eval $(call rate_variant,rate_short_budget,rate_short,tests/cases/rate/short_budget.host))
$(eval $(call rate_variant,rate_short_overrun,rate_short,tests/cases/rate/overrun_bad.host))
$(eval $(call rate_limit_case,limit_short,--cycles 117500 --seed 52 --dwell 32500,65000))
$(eval $(call rate_copy,limit_short_flush,limit_short,1013,00000001))
$(eval $(call rate_copy,limit_short_drain,limit_short))
$(eval $(call rate_case,sca_short,--cycles 40000 --rate 1000000 --seed 62 --dwell 2048 $(RATE_SCA),))
$(eval $(call rate_variant,sca_short_stall,sca_short,tests/cases/rate/sca_short_stall.host))
$(eval $(call rate_variant,sca_short_brief,sca_short,tests/cases/rate/sca_short_brief.host))

RATE_CASE_FILES := $(foreach name,cal rate rate_budget rate_loss rate_overrun limit limit_loss limit_drain sca sca_stall,\
                   $(RATE_CASES)/$(name)/expected/pixels.txt)
RATE_SHORT_CASES := cal rate_short rate_short_loss rate_short_budget rate_short_overrun limit_short limit_short_flush \
                    limit_short_drain sca_short sca_short_stall sca_short_brief
RATE_SHORT_FILES := $(foreach name,$(RATE_SHORT_CASES),$(RATE_CASES)/$(name)/expected/pixels.txt)

rate-cases: $(RATE_CASE_FILES) $(RATE_SHORT_FILES)

RATE_ARGS = +cases=$(RATE_CASES) +seed=$(RATE_SEED) +timeout_us=$(RATE_SIM_US) +model=$(MODEL_TOOL)

# Nine runs, RATE_JOBS at a time, the longest first, each passing only with
# 'N passed, 0 failed'
RATE_RUNS := overrun:rate_overrun:overrun loss:rate_loss:loss budget:rate_budget:budget plain:rate:plain \
             sca:sca:sca sca_stall:sca_stall:sca_stall drain:limit_drain:drain limit:limit:limit \
             limit_loss:limit_loss:limit_loss

rate-runs: $(RATE_BIN) $(RATE_CASE_FILES) tb/rate/runs.sh tb/rate/run.sh
	tb/rate/runs.sh $(RATE_DIR) $(RATE_JOBS) $(RATE_TIMEOUT) $(RATE_BIN) "$(RATE_ARGS)" $(RATE_RUNS)

# Bad copies of the short cases: a changed spectrum word, list record and run
# spectrum bin, a removed record and moved event time for the loss checks, and
# changed SCA window words. +selfcheck raises the model's drop counts by one in
# the loss run.
rate-runs-selfcheck: $(RATE_BIN) $(MODEL_TOOL) $(RATE_SHORT_FILES) tb/rate/corrupt_rate.py tb/rate/selfcheck.sh \
        tb/rate/run.sh
	@rm -rf $(RATE_DIR)/cases_bad
	@mkdir -p $(RATE_DIR)/cases_bad
	@cp -r $(foreach name,$(RATE_SHORT_CASES),$(RATE_CASES)/$(name)) $(RATE_DIR)/cases_bad/
	@cp -r $(RATE_CASES)/sca_short $(RATE_DIR)/cases_bad/sca_short_read
	$(PYTHON) tb/rate/corrupt_rate.py --expected $(RATE_DIR)/cases_bad/rate_short/expected --kind records
	$(PYTHON) tb/rate/corrupt_rate.py --expected $(RATE_DIR)/cases_bad/rate_short_loss/expected --kind loss
	$(PYTHON) tb/rate/corrupt_rate.py --expected $(RATE_DIR)/cases_bad/limit_short/expected --kind limit
	$(PYTHON) tb/rate/corrupt_rate.py --expected $(RATE_DIR)/cases_bad/sca_short/expected --kind sca
	$(PYTHON) tb/rate/corrupt_rate.py --expected $(RATE_DIR)/cases_bad/sca_short_stall/expected --kind sca_stall
	tb/rate/selfcheck.sh $(RATE_BIN) $(MODEL_TOOL) $(RATE_CASES) $(RATE_DIR)/cases_bad $(RATE_DIR) \
	    $(RATE_SHORT_TIMEOUT) $(RATE_SHORT_SIM_US) $(RATE_JOBS)
