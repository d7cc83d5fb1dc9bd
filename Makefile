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

# Whole sign-off from a clean checkout: layout to GDS and views, the signoff command,
# then the project's own checks of what the command does not measure
SIGNOFF_OUT := $(BUILD)/signoff/dpfe
SIGNOFF_CHECKS := power-sources-check power-sources-check-bad check-floorplan check-floorplan-bad rules-check-final rules-check-planted-final \
  scan-shift-final scan-shift-bad-final check-floorplan-final check-clocks check-clocks-bad check-vt check-vt-bad xreset xreset-bad check-lef check-lef-bad
SIGNOFF_THREADS ?= 8
# Give SIGNOFF_FLAGS=--record to renew runs/signoff.csv after a change that moves the figures
SIGNOFF_FLAGS ?=
signoff:
	$(MAKE) platform
	$(MAKE) views FLOW_THREADS=$(SIGNOFF_THREADS)
	@mkdir -p $(BUILD)/signoff/checks
	@failed=0; \
	$(SIGNOFF) run signoff/dpfe.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) 2>&1 | tee $(BUILD)/signoff/command.log; \
	tail -1 $(BUILD)/signoff/command.log | grep -q '^SIGNOFF PASS' || failed=1; \
	for check in $(SIGNOFF_CHECKS); do \
	  echo "signoff: $$check, log in $(BUILD)/signoff/checks/$$check.log"; \
	  if $(MAKE) --no-print-directory $$check > $(BUILD)/signoff/checks/$$check.log 2>&1; then \
	    echo "PASS  $$check"; \
	  else \
	    echo "FAIL  $$check"; tail -5 $(BUILD)/signoff/checks/$$check.log; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "signoff: command: $$(tail -1 $(BUILD)/signoff/command.log)"; \
	echo "signoff: $$failed of $$(( $(words $(SIGNOFF_CHECKS)) + 1 )) parts failed"; \
	test $$failed -eq 0

clean:
	rm -rf $(BUILD)/flow $(BUILD)/signoff
