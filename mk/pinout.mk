# Pinout proof and pin check

PINOUT_DIR := $(BUILD)/pinout
PINOUT_TOP := rtl/proof/pinout_proof_top.sv
PINOUT_RTL := rtl/platform/pll_core.sv rtl/platform/pll_usb.sv rtl/platform/pll_ctrl.sv \
              rtl/platform/adc_phy.sv $(PINOUT_TOP)
PINOUT_LPF := constraints/ballast.lpf
PINOUT_CELLS := $(shell yosys-config --datdir)/ecp5/cells_bb.v
PINCHECK := $(PYTHON) scripts/pincheck.py --lpf $(PINOUT_LPF) --top $(PINOUT_TOP)

.PHONY: test-pincheck lint-pinout pinout-proof pinout-always

TESTS += test-pincheck
LINTS += lint-pinout
FULL += pinout-proof

$(PINOUT_DIR):
	mkdir -p $@

# Check the pin plan, every bad case and the generated tables
test-pincheck:
	$(PINCHECK) --cases tests/cases/pincheck --doc doc/pinout.rst

# Lint against the yosys black boxes, with the library file itself waived
lint-pinout: | $(PINOUT_DIR)
	printf '`verilator_config\nlint_off -file "*/cells_bb.v"\nlint_off -rule PINCONNECTEMPTY\nlint_off -rule DECLFILENAME -file "*/pinout_proof_top.sv"\n' > $(PINOUT_DIR)/waiver.vlt
	verilator --lint-only -Wall --top-module ballast_top $(PINOUT_DIR)/waiver.vlt -v $(PINOUT_CELLS) $(PINOUT_RTL)
	iverilog -g2012 -s ballast_top -o $(PINOUT_DIR)/lint.vvp $(PINOUT_CELLS) $(PINOUT_RTL)

# Rebuild only when a source or the constraints change in content
$(PINOUT_DIR)/inputs.sha256: pinout-always | $(PINOUT_DIR)
	sha256sum $(PINOUT_RTL) $(PINOUT_LPF) scripts/pincheck.py > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(PINOUT_DIR)/pinout_proof.json: $(PINOUT_DIR)/inputs.sha256
	yosys -q -l $(PINOUT_DIR)/yosys.log -p 'read_slang --empty-blackboxes -v $(PINOUT_CELLS) $(PINOUT_RTL) --top ballast_top; synth_ecp5 -nowidelut -top ballast_top -json $@'

$(PINOUT_DIR)/pinout_proof.config: $(PINOUT_DIR)/pinout_proof.json
	$(PINCHECK)
	nextpnr-ecp5 -q --85k --package CABGA554 --speed 7 --lpf $(PINOUT_LPF) --placer static \
	  --json $< --textcfg $@.tmp --report $(PINOUT_DIR)/report.json --log $(PINOUT_DIR)/nextpnr.log
	$(PINCHECK) --pnr-log $(PINOUT_DIR)/nextpnr.log
	mv $@.tmp $@

$(PINOUT_DIR)/pinout_proof.bit: $(PINOUT_DIR)/pinout_proof.config
	ecppack --compress --input $< --bit $@

pinout-proof: $(PINOUT_DIR)/pinout_proof.bit
