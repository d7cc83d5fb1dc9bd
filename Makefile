# DPFE build

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
BUILD := build

.PHONY: all vectors model bench mutants coverage early ci signoff clean

all: detail

include $(sort $(wildcard mk/*.mk))

# test vectors from the reference model
vectors:
	$(PYTHON) model/gen_vectors.py tests/cases

model:
	$(PYTHON) model/selftest.py

# testbench on the RTL
bench:
	$(SIGNOFF) run signoff/dpfe.toml --only lock,design,bench

mutants:
	$(SIGNOFF) run signoff/dpfe.toml --only mutants

coverage:
	$(SIGNOFF) run signoff/dpfe.toml --only coverage

# continuous integration: function checks, flow through global placement, early sign-off
CI_OUT := $(BUILD)/signoff/ci
ci:
	$(SIGNOFF) run signoff/dpfe.toml --only lock,design,bench,mutants,coverage -j 8 --out $(CI_OUT)/function
	$(PYTHON) model/selftest.py
	$(MAKE) platform
	$(MAKE) flow-ci
	$(SIGNOFF) run signoff/dpfe.toml --early $(BUILD)/flow/6_place.odb -j 8 --out $(CI_OUT)/early
	@echo "ci: 5 passed, 0 failed"

clean:
	rm -rf $(BUILD)/flow $(BUILD)/signoff
