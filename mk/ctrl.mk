# Control domain: register bus, resets and ADC setup

CTRL_BUILD  := $(BUILD)/ctrl
CTRL_RTL    := $(sort $(wildcard rtl/ctrl/*.sv))
CTRL_TOPS   := reg_master reg_handshake reset_control spi_master
CTRL_MODELS := tb/models/adc_spi_model.sv

.PHONY: lint-ctrl smoke-ctrl smoke-spi-selfcheck proof-ctrl proof-ctrl-pdr ooc-ctrl

LINTS += lint-ctrl
TESTS += smoke-ctrl smoke-spi-selfcheck proof-ctrl
FULL  += ooc-ctrl proof-ctrl-pdr

# Lint every unit as a top
lint-ctrl: $(CTRL_BUILD)/lint.ok

$(CTRL_BUILD)/lint.ok: $(CTRL_RTL) mk/ctrl.mk
	@mkdir -p $(@D)
	@for top in $(CTRL_TOPS); do \
	  echo "lint-ctrl: $$top"; \
	  verilator --lint-only -Wall --top-module $$top $(CTRL_RTL) || exit 1; \
	done
	@touch $@

# Smoke tests in Icarus, each passing only on its own final count line
CTRL_SMOKES := reg_bus reset_control spi

smoke-ctrl: $(foreach test,$(CTRL_SMOKES),$(CTRL_BUILD)/smoke_$(test).ok)

$(CTRL_BUILD)/smoke_%.ok: tb/ctrl/smoke_%.sv $(CTRL_RTL) $(CTRL_MODELS)
	@mkdir -p $(@D)
	iverilog -g2012 -s smoke_$* -o $(CTRL_BUILD)/smoke_$*.vvp $(CTRL_RTL) $< $(CTRL_MODELS)
	timeout 60 vvp -n $(CTRL_BUILD)/smoke_$*.vvp | tee $(CTRL_BUILD)/smoke_$*.log
	@grep -Eq '^[0-9]+ passed, 0 failed$$' $(CTRL_BUILD)/smoke_$*.log || \
	  { echo "smoke_$*: no clean result line"; exit 1; }
	@touch $@

# The SPI smoke test with SDIO let go on the sixteenth SCLK rise, as in
# release 1.0, must fail on the hold check of the ADC model
smoke-spi-selfcheck: $(CTRL_BUILD)/smoke_spi_early.ok

$(CTRL_BUILD)/smoke_spi_early.ok: tb/ctrl/smoke_spi.sv $(CTRL_RTL) $(CTRL_MODELS)
	@mkdir -p $(@D)
	iverilog -g2012 -P smoke_spi.EARLY_RELEASE=1 -s smoke_spi -o $(CTRL_BUILD)/smoke_spi_early.vvp \
	  $(CTRL_RTL) $< $(CTRL_MODELS)
	timeout 60 vvp -n $(CTRL_BUILD)/smoke_spi_early.vvp | tee $(CTRL_BUILD)/smoke_spi_early.log
	@grep -Eq '^[0-9]+ passed, [1-9][0-9]* failed$$' $(CTRL_BUILD)/smoke_spi_early.log && \
	  grep -q 'ADC A SPI: SDIO changed .* after SCLK rise 16, within the hold time' $(CTRL_BUILD)/smoke_spi_early.log || \
	  { echo "smoke-spi-selfcheck: the early SDIO release was not caught by the hold check"; exit 1; }
	@echo "smoke-spi-selfcheck: the early SDIO release fails the hold check, as it must"
	@touch $@

# No-replay proof of the handshake, its covers, and the broken variant,
# which must fail on the replay property
CTRL_PROOF_INPUTS := tb/ctrl/proof_handshake.sby tb/ctrl/proof_handshake.sv $(CTRL_RTL)

proof-ctrl: $(CTRL_BUILD)/proof_prove.ok $(CTRL_BUILD)/proof_cover.ok $(CTRL_BUILD)/proof_broken.ok

proof-ctrl-pdr: $(CTRL_BUILD)/proof_prove_pdr.ok

$(CTRL_BUILD)/proof_prove.ok $(CTRL_BUILD)/proof_prove_pdr.ok $(CTRL_BUILD)/proof_cover.ok: \
  $(CTRL_BUILD)/proof_%.ok: $(CTRL_PROOF_INPUTS)
	@mkdir -p $(@D)
	cd tb/ctrl && timeout 900 sby -f -d $(abspath $(CTRL_BUILD))/proof_$* proof_handshake.sby $*
	@grep -q 'DONE (PASS, rc=0)' $(CTRL_BUILD)/proof_$*/logfile.txt
	@touch $@

$(CTRL_BUILD)/proof_broken.ok: $(CTRL_PROOF_INPUTS)
	@mkdir -p $(@D)
	cd tb/ctrl && timeout 300 sby -f -d $(abspath $(CTRL_BUILD))/proof_broken proof_handshake.sby broken
	@grep -q 'failed assertion proof_handshake.no_replay' $(CTRL_BUILD)/proof_broken/logfile.txt && \
	  grep -q 'DONE (FAIL, rc=0)' $(CTRL_BUILD)/proof_broken/logfile.txt || \
	  { echo "proof-ctrl: the broken handshake was not caught by no_replay"; exit 1; }
	@echo "proof-ctrl: the broken handshake fails the proof, as it must"
	@touch $@

# Out-of-context timing at 87 MHz, a third above the 50 MHz control clock
ooc-ctrl: $(foreach top,$(CTRL_TOPS),$(CTRL_BUILD)/ooc_$(top).ok)

$(CTRL_BUILD)/ooc_%.ok: $(CTRL_RTL) scripts/ooc_timing.sh
	@mkdir -p $(@D)
	bash scripts/ooc_timing.sh $* 87 $(CTRL_BUILD)/ooc/$* $(CTRL_RTL)
	@touch $@
