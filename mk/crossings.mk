# Clock crossing check and its bad cases

.PHONY: test-crossings

TESTS += test-crossings

# pass on the good log, fail on every bad one
test-crossings:
	@echo "crossings: good case"
	@$(PYTHON) scripts/crossings.py tests/cases/crossings/good.log
	@echo "crossings: every listed pair reported"
	@$(PYTHON) scripts/crossings.py --require-all tests/cases/crossings/all_pairs.log
	@if $(PYTHON) scripts/crossings.py --require-all tests/cases/crossings/good.log > /dev/null 2>&1; then \
	    echo "crossings: bad case listed pair not reported was not caught"; exit 1; \
	else \
	    echo "crossings: bad case listed pair not reported caught"; \
	fi
	@for bad in over_bound unlisted no_total empty; do \
	    if $(PYTHON) scripts/crossings.py tests/cases/crossings/$$bad.log > /dev/null 2>&1; then \
	        echo "crossings: bad case $$bad was not caught"; exit 1; \
	    else \
	        echo "crossings: bad case $$bad caught"; \
	    fi; \
	done
