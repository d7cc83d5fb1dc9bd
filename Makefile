# DPFE build

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
BUILD := build

.PHONY: all vectors model bench mutants coverage early ci signoff clean

all: place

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

clean:
	rm -rf $(BUILD)/flow $(BUILD)/signoff
