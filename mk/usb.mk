# Bridge port and the dual-clock FIFOs

USB_BUILD := $(BUILD)/usb
USB_UNITS := usb_bridge upstream_fifo cmd_fifo reply_fifo bridge_control dual_clock_fifo
USB_RTL   := $(sort $(wildcard rtl/usb/*.sv))
USB_FIFO_COMMON := rtl/usb/dual_clock_fifo.sv rtl/usb/pointer_sync.sv rtl/usb/fifo_reset_sync.sv

# Sources of each unit for out-of-context runs
usb_sources_usb_bridge     := -D BRIDGE_FABRIC_PINS rtl/usb/usb_bridge.sv rtl/usb/usb_framer.sv rtl/usb/usb_receiver.sv
usb_sources_upstream_fifo  := rtl/usb/upstream_fifo.sv $(USB_FIFO_COMMON)
usb_sources_cmd_fifo       := rtl/usb/cmd_fifo.sv rtl/usb/packet_fifo.sv $(USB_FIFO_COMMON)
usb_sources_reply_fifo     := rtl/usb/reply_fifo.sv rtl/usb/packet_fifo.sv $(USB_FIFO_COMMON)
usb_sources_bridge_control := rtl/usb/bridge_control.sv
usb_sources_dual_clock_fifo := $(USB_FIFO_COMMON)

# The usb clock domain as one unit, so that the paths between the bridge and
# the FIFO read sides are timed too
USB_DOMAIN := tb/usb/usb_domain.sv
usb_sources_usb_domain := -D BRIDGE_FABRIC_PINS $(USB_DOMAIN) $(USB_RTL)

# Every usb clock path is timed at 133 MHz. The FIFOs have one clock on each
# side and the script sets one target for all clocks, so their core and ctrl
# sides are timed at 133 MHz as well, above their own 87 MHz target.
usb_freq_bridge_control := 87
usb_freq = $(or $(usb_freq_$(1)),133)

.PHONY: usb-lint usb-smoke usb-smoke-uncounted usb-smoke-both-reset usb-smoke-no-presence usb-top-uncounted usb-smoke-fifo usb-smoke-fifo-selfcheck usb-ooc usb-pins

# Lint every unit on its own, with and without the synthesis defines
usb-lint: $(USB_BUILD)/lint.ok

$(USB_BUILD)/lint.ok: $(USB_RTL) $(USB_DOMAIN)
	@mkdir -p $(@D)
	@for unit in $(USB_UNITS); do \
	  echo "usb-lint: $$unit"; \
	  verilator --lint-only -Wall --top-module $$unit $(USB_RTL) || exit 1; \
	  verilator --lint-only -Wall -DSYNTHESIS -DBRIDGE_FABRIC_PINS --top-module $$unit $(USB_RTL) || exit 1; \
	done
	@echo "usb-lint: usb_domain"
	@verilator --lint-only -Wall -DSYNTHESIS -DBRIDGE_FABRIC_PINS --top-module usb_domain $(USB_DOMAIN) $(USB_RTL)
	@touch $@

# Smoke test in Icarus, must end with "N passed, 0 failed"
usb-smoke: $(USB_BUILD)/smoke_usb.ok

$(USB_BUILD)/smoke_usb.ok: tb/usb/smoke_usb.sv $(USB_RTL)
	@mkdir -p $(@D)
	@echo "usb-smoke: smoke_usb"
	@iverilog -g2012 -o $(USB_BUILD)/smoke_usb.vvp tb/usb/smoke_usb.sv $(USB_RTL) \
	  > $(USB_BUILD)/smoke_usb.compile.log 2>&1 \
	  || { cat $(USB_BUILD)/smoke_usb.compile.log; exit 1; }
	@timeout 300 vvp -n $(USB_BUILD)/smoke_usb.vvp | tee $(USB_BUILD)/smoke_usb.log
	@tail -n 1 $(USB_BUILD)/smoke_usb.log | grep -qx '[1-9][0-9]* passed, 0 failed'
	@touch $@

# The smoke test on a bridge that leaves its own lost words out of
# UPSTREAM_DISCARD and forgets an unreported count at the next reset.
# Passes only when each count check below fails.
USB_UNCOUNTED_MUST_FAIL := \
    "usb reset in a packet: upstream words written" \
    "the lost packet is counted whole, 514 words" \
    "the lost reply is counted whole, 8 words" \
    "usb reset with full queues: reply words written" \
    "two resets: both lost packets counted in one report, 614 words" \
    "two resets: the lost reply counted whole, 8 words" \
    "reset with the report in the transmit queue: upstream words written"

usb-smoke-uncounted: $(USB_BUILD)/smoke_usb_uncounted.ok

$(USB_BUILD)/smoke_usb_uncounted.ok: tb/usb/smoke_usb.sv $(USB_RTL)
	@mkdir -p $(@D)
	@echo "usb-smoke-uncounted: smoke_usb with BRIDGE_UNCOUNTED_LOSS, failures are expected"
	@iverilog -g2012 -DBRIDGE_UNCOUNTED_LOSS -o $(USB_BUILD)/smoke_usb_uncounted.vvp tb/usb/smoke_usb.sv $(USB_RTL) \
	  > $(USB_BUILD)/smoke_usb_uncounted.compile.log 2>&1 \
	  || { cat $(USB_BUILD)/smoke_usb_uncounted.compile.log; exit 1; }
	@timeout 300 vvp -n $(USB_BUILD)/smoke_usb_uncounted.vvp > $(USB_BUILD)/smoke_usb_uncounted.log 2>&1; \
	  tail -n 1 $(USB_BUILD)/smoke_usb_uncounted.log
	@tail -n 1 $(USB_BUILD)/smoke_usb_uncounted.log | grep -Eq '^[0-9]+ passed, [1-9][0-9]* failed$$' \
	  || { echo "usb-smoke-uncounted: FAIL, the run did not end with failures"; exit 1; }
	@missing=0; for name in $(USB_UNCOUNTED_MUST_FAIL); do \
	  if grep -Fq "FAIL: $$name" $(USB_BUILD)/smoke_usb_uncounted.log; then echo "caught: $$name"; \
	  else echo "NOT CAUGHT: $$name"; missing=$$((missing + 1)); fi; done; \
	  if [ $$missing -ne 0 ]; then echo "usb-smoke-uncounted: FAIL, $$missing checks passed on the uncounted loss"; exit 1; fi
	@echo "usb-smoke-uncounted: pass, the uncounted loss was caught"
	@touch $@

# The smoke test with both FIFO sides reset at a usb clock loss, the rule
# before a usb reset of any source left the pointers alone. Passes only when
# the checks of the held command and the stopped-clock account fail.
USB_BOTH_RESET_MUST_FAIL := \
    "reply to the command held across the reset" \
    "usb reset with usb_clk stopped: upstream words written"

usb-smoke-both-reset: $(USB_BUILD)/smoke_usb_both_reset.ok

$(USB_BUILD)/smoke_usb_both_reset.ok: $(USB_BUILD)/smoke_usb.ok
	@echo "usb-smoke-both-reset: smoke_usb with both sides reset at the clock loss, failures are expected"
	@timeout 300 vvp -n $(USB_BUILD)/smoke_usb.vvp +both_reset_at_loss > $(USB_BUILD)/smoke_usb_both_reset.log 2>&1; \
	  tail -n 1 $(USB_BUILD)/smoke_usb_both_reset.log
	@tail -n 1 $(USB_BUILD)/smoke_usb_both_reset.log | grep -Eq '^[0-9]+ passed, [1-9][0-9]* failed$$' \
	  || { echo "usb-smoke-both-reset: FAIL, the run did not end with failures"; exit 1; }
	@missing=0; for name in $(USB_BOTH_RESET_MUST_FAIL); do \
	  if grep -Fq "FAIL: $$name" $(USB_BUILD)/smoke_usb_both_reset.log; then echo "caught: $$name"; \
	  else echo "NOT CAUGHT: $$name"; missing=$$((missing + 1)); fi; done; \
	  if [ $$missing -ne 0 ]; then echo "usb-smoke-both-reset: FAIL, $$missing checks passed with both sides reset"; exit 1; fi
	@echo "usb-smoke-both-reset: pass, the emptied FIFOs were caught"
	@touch $@

# The stop cases on a copy of the bridge whose presence check is tied off,
# so that it takes every PLL edge for a bridge edge. Passes only when the
# checks below fail.
USB_NO_PRESENCE := $(USB_BUILD)/no_presence
USB_NO_PRESENCE_MUST_FAIL := \
    "upstream stop 6 (high, 40 coasting edges): no WR_N or RD_N strobe from the third coasting edge on" \
    "upstream stop 6 (high, 40 coasting edges): upstream words written" \
    "command stop 5 (low, 40 coasting edges): no command executed that the host did not finish"

usb-smoke-no-presence: $(USB_NO_PRESENCE)/smoke_usb.ok

$(USB_NO_PRESENCE)/smoke_usb.ok: tb/usb/smoke_usb.sv $(USB_RTL)
	@mkdir -p $(@D)
	@echo "usb-smoke-no-presence: stop cases with edge_given tied to 1, failures are expected"
	@sed "s/assign edge_given = .*;/assign edge_given = 1'b1;/" rtl/usb/usb_bridge.sv > $(@D)/usb_bridge.sv
	@grep -q "assign edge_given = 1'b1;" $(@D)/usb_bridge.sv && ! cmp -s rtl/usb/usb_bridge.sv $(@D)/usb_bridge.sv \
	  || { echo "usb-smoke-no-presence: FAIL, no edge_given assignment found in usb_bridge"; exit 1; }
	@iverilog -g2012 -o $(@D)/smoke_usb.vvp tb/usb/smoke_usb.sv $(filter-out rtl/usb/usb_bridge.sv,$(USB_RTL)) \
	  $(@D)/usb_bridge.sv > $(@D)/smoke_usb.compile.log 2>&1 \
	  || { cat $(@D)/smoke_usb.compile.log; exit 1; }
	@timeout 120 vvp -n $(@D)/smoke_usb.vvp +stop_only > $(@D)/smoke_usb.log 2>&1; \
	  tail -n 1 $(@D)/smoke_usb.log
	@tail -n 1 $(@D)/smoke_usb.log | grep -Eq '^[0-9]+ passed, [1-9][0-9]* failed$$' \
	  || { echo "usb-smoke-no-presence: FAIL, the run did not end with failures"; exit 1; }
	@missing=0; for name in $(USB_NO_PRESENCE_MUST_FAIL); do \
	  if grep -Fq "FAIL: $$name" $(@D)/smoke_usb.log; then echo "caught: $$name"; \
	  else echo "NOT CAUGHT: $$name"; missing=$$((missing + 1)); fi; done; \
	  if [ $$missing -ne 0 ]; then echo "usb-smoke-no-presence: FAIL, $$missing checks passed without the presence check"; exit 1; fi
	@echo "usb-smoke-no-presence: pass, the missing presence check was caught"
	@touch $@

# The top-level word accounts of scenarios j and k with the bridge's lost
# count held at zero. Passes only when the check of scenario k fails.
USB_TOP_MUST_FAIL := H3 k usb and core resets: every word written into the upstream and reply FIFOs

usb-top-uncounted: $(TB_TOP_BIN) $(TB_TOP_CASES)/cal/expected/pixels.txt $(TB_TOP_EXTRA_CASE_FILES)
	@mkdir -p $(USB_BUILD)
	@echo "usb-top-uncounted: scenarios j and k with +bridge_uncounted, a failure is expected"
	@timeout $(TB_TOP_EXTRA_TIMEOUT) $(TB_TOP_BIN) +cases=$(TB_TOP_CASES) +seed=$(TB_TOP_SEED) \
	    +scenarios=j,k +bridge_uncounted > $(USB_BUILD)/top_uncounted.log 2>&1; \
	    echo "usb-top-uncounted: exit status $$?"; grep -E '^[0-9]+ passed, ' $(USB_BUILD)/top_uncounted.log
	@grep -Eq '^[0-9]+ passed, [1-9][0-9]* failed$$' $(USB_BUILD)/top_uncounted.log \
	    || { echo "usb-top-uncounted: FAIL, the run did not end with failures"; exit 1; }
	@grep -F 'FAIL: $(USB_TOP_MUST_FAIL)' $(USB_BUILD)/top_uncounted.log \
	    || { echo "usb-top-uncounted: FAIL, the word accounts passed with the lost count at zero"; exit 1; }
	@echo "usb-top-uncounted: pass, the uncounted words were caught"

# FIFO read queues under toggling, stalled and random ready, in Icarus
USB_FIFO_SMOKE := $(USB_BUILD)/smoke_fifo.vvp
USB_FIFO_BAD   := tests/cases/usb/fifo_lost_word.args tests/cases/usb/fifo_repeated_word.args

$(USB_FIFO_SMOKE): tb/usb/smoke_fifo.sv $(USB_RTL)
	@mkdir -p $(@D)
	@iverilog -g2012 -o $@ tb/usb/smoke_fifo.sv $(USB_RTL) > $(USB_BUILD)/smoke_fifo.compile.log 2>&1 \
	  || { cat $(USB_BUILD)/smoke_fifo.compile.log; exit 1; }

usb-smoke-fifo: $(USB_FIFO_SMOKE)
	@echo "usb-smoke-fifo: smoke_fifo"
	@timeout 120 vvp -n $(USB_FIFO_SMOKE) | tee $(USB_BUILD)/smoke_fifo.log
	@tail -n 1 $(USB_BUILD)/smoke_fifo.log | grep -qx '[1-9][0-9]* passed, 0 failed'

# Passes only when each bad input (a lost and a repeated word) fails the order check
usb-smoke-fifo-selfcheck: $(USB_FIFO_SMOKE) $(USB_FIFO_BAD)
	@for bad in $(USB_FIFO_BAD); do \
	  echo "usb-smoke-fifo-selfcheck: $$bad"; \
	  log=$(USB_BUILD)/smoke_fifo_$$(basename $$bad .args).log; \
	  timeout 120 vvp -n $(USB_FIFO_SMOKE) $$(cat $$bad) > $$log 2>&1; \
	  tail -n 1 $$log | grep -Eq '^[0-9]+ passed, [1-9][0-9]* failed$$' \
	    || { echo "usb-smoke-fifo-selfcheck: FAIL, $$bad was not caught"; tail -n 3 $$log; exit 1; }; \
	  grep -m 1 'FAIL: ' $$log; \
	done
	@echo "usb-smoke-fifo-selfcheck: pass, every bad input was caught"

# Out-of-context timing, with the LUT, FF and RAM lines from the nextpnr log
usb-ooc: $(USB_UNITS:%=$(USB_BUILD)/ooc/%.ok) $(USB_BUILD)/ooc/usb_domain.ok

$(USB_BUILD)/ooc/usb_domain.ok: $(USB_DOMAIN)

$(USB_BUILD)/ooc/%.ok: $(USB_RTL) scripts/ooc_timing.sh
	@mkdir -p $(@D)
	scripts/ooc_timing.sh $* $(call usb_freq,$*) $(USB_BUILD)/ooc/$* $(usb_sources_$*)
	@grep -E '^Info:[[:space:]]+(TRELLIS_(COMB|FF|RAMW)|DP16KD):' $(USB_BUILD)/ooc/$*/pnr.log | tail -n 4
	@touch $@

# Place the bridge on its pins and check that every pin register went into
# an I/O cell: 32 data pins with input and output register, 4 byte enables,
# TXE_N, RXF_N, WR_N, RD_N and OE_N
USB_PINS := $(USB_BUILD)/pins
USB_PIN_CELLS := 41

usb-pins: $(USB_PINS)/pins.ok

$(USB_PINS)/pins.ok: tests/cases/usb/bridge_pins_top.sv $(USB_RTL) constraints/ballast.lpf
	@mkdir -p $(@D)
	@grep -E '"usb_(clk|data|be|txe_n|rxf_n|wr_n|rd_n|oe_n|reset_n)(\[[0-9]+\])?"' constraints/ballast.lpf \
	  | grep -v FREQUENCY > $(USB_PINS)/bridge_pins.lpf
	@echo 'FREQUENCY PORT "usb_clk" 100 MHz;' >> $(USB_PINS)/bridge_pins.lpf
	@echo "usb-pins: synthesizing bridge_pins_top"
	@yosys -q -l $(USB_PINS)/synth.log -p "read_slang -D SYNTHESIS $(USB_PIN_DEFINES) \
	  tests/cases/usb/bridge_pins_top.sv rtl/usb/usb_bridge.sv rtl/usb/usb_framer.sv rtl/usb/usb_receiver.sv; \
	  hierarchy -top bridge_pins_top; synth_ecp5 -top bridge_pins_top -json $(USB_PINS)/bridge_pins.json" > /dev/null
	@echo "usb-pins: placing on the bridge pins"
	@nextpnr-ecp5 --85k --package CABGA554 --speed 7 --placer static --freq 100 \
	  --lpf $(USB_PINS)/bridge_pins.lpf --json $(USB_PINS)/bridge_pins.json \
	  --log $(USB_PINS)/pnr.log > /dev/null 2>&1 || { tail -5 $(USB_PINS)/pnr.log; exit 1; }
	@cells=$$(sed -n 's/^Info:[[:space:]]*SIOLOGIC:[[:space:]]*\([0-9]*\)\/.*/\1/p' $(USB_PINS)/pnr.log | tail -n 1); \
	  echo "usb-pins: $${cells:-no} I/O cells with registers, $(USB_PIN_CELLS) expected"; \
	  [ "$$cells" = "$(USB_PIN_CELLS)" ]
	@touch $@

LINTS += usb-lint
TESTS += usb-smoke usb-smoke-uncounted usb-smoke-both-reset usb-smoke-no-presence usb-smoke-fifo usb-smoke-fifo-selfcheck
FULL  += usb-ooc usb-pins usb-top-uncounted
