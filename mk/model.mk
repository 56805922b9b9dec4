# Reference model

MODEL_BUILD := $(BUILD)/model
MODEL_CXX ?= g++
MODEL_CXXFLAGS := -std=c++17 -O2 -Wall -Wextra -ffp-contract=off -Imodel/include
MODEL_SOURCES := $(wildcard model/src/*.cpp)
MODEL_HEADERS := $(wildcard model/include/ballast/*.h)
MODEL_OBJECTS := $(patsubst model/src/%.cpp,$(MODEL_BUILD)/obj/%.o,$(MODEL_SOURCES))
MODEL_TOOL := $(MODEL_BUILD)/ballast-model
MODEL_TESTS := $(MODEL_BUILD)/model-tests
MODEL_MUTANT := $(MODEL_BUILD)/model-tests-perturbed

.PHONY: model test-model test-model-perturbed test-model-perturbed-pixels test-model-cases model-rates model-cases

model: $(MODEL_TOOL) $(MODEL_TESTS)

$(MODEL_BUILD)/obj/%.o: model/src/%.cpp $(MODEL_HEADERS)
	@mkdir -p $(@D)
	$(MODEL_CXX) $(MODEL_CXXFLAGS) -c -o $@ $<

$(MODEL_BUILD)/obj/ballast_model.o: model/tools/ballast_model.cpp $(MODEL_HEADERS)
	@mkdir -p $(@D)
	$(MODEL_CXX) $(MODEL_CXXFLAGS) -pthread -c -o $@ $<

$(MODEL_BUILD)/obj/model_tests.o: model/tests/model_tests.cpp $(MODEL_HEADERS)
	@mkdir -p $(@D)
	$(MODEL_CXX) $(MODEL_CXXFLAGS) -c -o $@ $<

$(MODEL_TOOL): $(MODEL_BUILD)/obj/ballast_model.o $(MODEL_OBJECTS)
	$(MODEL_CXX) -pthread -o $@ $^

$(MODEL_TESTS): $(MODEL_BUILD)/obj/model_tests.o $(MODEL_OBJECTS)
	$(MODEL_CXX) -o $@ $^

# Same tests on a model with one formula deliberately wrong
$(MODEL_BUILD)/obj/channel_perturbed.o: model/src/channel.cpp $(MODEL_HEADERS)
	@mkdir -p $(@D)
	$(MODEL_CXX) $(MODEL_CXXFLAGS) -DBALLAST_PERTURB -c -o $@ $<

$(MODEL_MUTANT): $(MODEL_BUILD)/obj/model_tests.o $(MODEL_BUILD)/obj/channel_perturbed.o $(filter-out %/channel.o,$(MODEL_OBJECTS))
	$(MODEL_CXX) -o $@ $^

test-model: $(MODEL_TESTS) test-model-perturbed test-model-perturbed-pixels test-model-cases
	$(MODEL_TESTS)

# Passes only when the perturbed model fails its tests
test-model-perturbed: $(MODEL_MUTANT)
	@echo "test-model-perturbed: running tests on the perturbed model, failures expected"
	@if $(MODEL_MUTANT) > $(MODEL_BUILD)/perturbed.log 2>&1; then \
		echo "test-model-perturbed: FAIL, the perturbed model passed"; exit 1; \
	else \
		grep -E '^(FAIL|[0-9]+ passed)' $(MODEL_BUILD)/perturbed.log | sed 's/^/  perturbed model: /'; \
		echo "test-model-perturbed: pass, the perturbed model was caught"; \
	fi

# Pixel record variants of run.cpp, each with the test that must catch it
MODEL_PIXEL_VARIANTS := 1 2 3 4 5 6 7 8 9
MODEL_PIXEL_CATCH_1 := two advances 64 cycles apart
MODEL_PIXEL_CATCH_2 := two advances 64 cycles apart
MODEL_PIXEL_CATCH_3 := late increments are flagged
MODEL_PIXEL_CATCH_4 := pixel counters saturate
MODEL_PIXEL_CATCH_5 := short records wait
MODEL_PIXEL_CATCH_6 := two advances 64 cycles apart
MODEL_PIXEL_CATCH_7 := late bit on the next record
MODEL_PIXEL_CATCH_8 := SCA overlapping windows
MODEL_PIXEL_CATCH_9 := SCA window queue loses

$(MODEL_BUILD)/obj/run_perturbed_%.o: model/src/run.cpp $(MODEL_HEADERS)
	@mkdir -p $(@D)
	$(MODEL_CXX) $(MODEL_CXXFLAGS) -DBALLAST_PERTURB_PIXELS=$* -c -o $@ $<

$(MODEL_BUILD)/model-tests-pixels-%: $(MODEL_BUILD)/obj/model_tests.o $(MODEL_BUILD)/obj/run_perturbed_%.o \
        $(filter-out %/run.o,$(MODEL_OBJECTS))
	$(MODEL_CXX) -o $@ $^

.PRECIOUS: $(MODEL_BUILD)/obj/run_perturbed_%.o

# Passes only when each variant fails the test named for it
test-model-perturbed-pixels: $(foreach variant,$(MODEL_PIXEL_VARIANTS),$(MODEL_BUILD)/model-tests-pixels-$(variant))
	@missed=0; \
	$(foreach variant,$(MODEL_PIXEL_VARIANTS),name="$(MODEL_PIXEL_CATCH_$(variant))"; \
	    log=$(MODEL_BUILD)/pixels-$(variant).log; \
	    $(MODEL_BUILD)/model-tests-pixels-$(variant) "$$name" > $$log 2>&1; \
	    if grep -q "^FAIL $$name" $$log; then echo "test-model-perturbed-pixels: variant $(variant) caught by '$$name'"; \
	    else echo "test-model-perturbed-pixels: variant $(variant) NOT caught by '$$name'"; missed=$$((missed + 1)); fi;) \
	echo "test-model-perturbed-pixels: $$(($(words $(MODEL_PIXEL_VARIANTS)) - missed)) passed, $$missed failed"; \
	[ $$missed = 0 ]

# Committed RTL stimulus and expected files must match what the model produces now
MODEL_CASES := tests/cases/model
test-model-cases: $(MODEL_TOOL)
	$(PYTHON) model/tests/check_cases.py --tool $(MODEL_TOOL) --cases $(MODEL_CASES) --work $(MODEL_BUILD)/cases

model-cases: $(MODEL_TOOL)
	$(PYTHON) model/tests/check_cases.py --tool $(MODEL_TOOL) --cases $(MODEL_CASES) --work $(MODEL_BUILD)/cases --write

model-rates: $(MODEL_TOOL)
	@mkdir -p runs/model_rates
	$(MODEL_TOOL) rates --jobs 2 --out runs/model_rates/rates.txt

TESTS += test-model
FULL += model-rates
