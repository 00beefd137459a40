PYTHON ?= /usr/bin/python3
BUILD ?= build
export PYTHON BUILD
export PYTHONPATH := $(CURDIR)/model

CI_TESTS :=
FULL_RUNS :=

.PHONY: all test full clean print-ci-tests
all: test

include $(sort $(wildcard mk/*.mk))

test:
	$(PYTHON) -m pytest -n 8 --maxschedchunk 1 -q -rfE --durations 12 tests

print-ci-tests:
	@echo $(CI_TESTS)

full: $(FULL_RUNS)

clean:
	rm -rf $(BUILD)/*
