# Protocol models in Murphi, run outside CI

MURPHI_BUILD  := $(BUILD)/murphi
MURPHI_INPUTS := $(wildcard model/murphi/*.m) model/murphi/check.sh mk/murphi.mk

.PHONY: murphi murphi-tool

# The reference model's own target of this name builds the C++ model, so
# make model does both
model: murphi

FULL += murphi

murphi: $(MURPHI_BUILD)/check.ok

# Install rumur from the Debian archive when it is missing
murphi-tool:
	@command -v rumur > /dev/null || { \
	  echo "murphi: rumur missing, installing the Debian package"; \
	  { apt-get update -qq && apt-get install -y -qq rumur; } > $(TMPDIR)/murphi-apt.log 2>&1; }
	@command -v rumur > /dev/null || { \
	  echo "murphi: rumur is not installed and apt-get install rumur failed (see $(TMPDIR)/murphi-apt.log)"; \
	  exit 1; }

$(MURPHI_BUILD)/check.ok: $(MURPHI_INPUTS) | murphi-tool
	@mkdir -p $(@D)
	sh model/murphi/check.sh $(MURPHI_BUILD) | tee $(MURPHI_BUILD)/check.log
	@grep -Eq '^[0-9]+ passed, 0 failed$$' $(MURPHI_BUILD)/check.log || \
	  { echo "murphi: a model check failed"; exit 1; }
	@touch $@
