# ballast-dpp build

BUILD ?= build
PYTHON ?= python3
export TMPDIR ?= /tmp

TESTS :=
LINTS :=
FULL :=

.PHONY: all ci test lint full clean

all: test

include $(sort $(wildcard mk/*.mk))

lint: $(LINTS)

test: lint $(TESTS)

ci: test

full: $(FULL)

clean:
	rm -rf $(BUILD)/*

list-tests:
	@echo $(LINTS) $(TESTS)
