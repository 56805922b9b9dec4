# Planted faults, each must be caught by its check

.PHONY: test-faults

TESTS += test-faults

test-faults:
	@$(PYTHON) scripts/faults.py run --work $(BUILD)/faults
