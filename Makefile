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

# Whole sign-off from a clean checkout: release 1.2's layout to GDS and views, the change of
# release 1.3 on it, the signoff command on both, then the project's own checks of what the
# command does not measure, on both
SIGNOFF_OUT := $(BUILD)/signoff/dpfe
SIGNOFF_SWAP_OUT := $(BUILD)/signoff/dpfe_swap
SIGNOFF_CHECKS := power-sources-check power-sources-check-bad check-floorplan check-floorplan-bad rules-check-final rules-check-planted-final \
  scan-shift-final scan-shift-bad-final check-floorplan-final check-clocks check-clocks-bad check-vt check-vt-bad xreset xreset-bad check-lef check-lef-bad
SIGNOFF_SWAP_CHECKS := eco-power-sources-check eco-rules-check eco-rules-check-planted eco-scan-shift eco-scan-shift-bad \
  eco-check-floorplan eco-check-floorplan-bad eco-check-clocks eco-check-clocks-bad eco-check-vt eco-check-vt-bad \
  eco-xreset eco-xreset-bad eco-check-lef eco-same eco-same-bad eco-frozen-check eco-frozen-check-bad eco-time-check eco-time-check-bad
SIGNOFF_THREADS ?= 8
# Give SIGNOFF_FLAGS=--record to renew runs/signoff.csv after a change that moves the figures
SIGNOFF_FLAGS ?=
signoff:
	$(MAKE) platform
	$(MAKE) views FLOW_THREADS=$(SIGNOFF_THREADS)
	$(MAKE) eco eco-vectors ECO_THREADS=$(SIGNOFF_THREADS)
	@mkdir -p $(BUILD)/signoff/checks
	@failed=0; \
	for config in dpfe:$(SIGNOFF_OUT) dpfe_swap:$(SIGNOFF_SWAP_OUT); do \
	  name=$${config%%:*}; out=$${config#*:}; \
	  $(SIGNOFF) run signoff/$$name.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $$out 2>&1 | tee $(BUILD)/signoff/command_$$name.log; \
	  tail -1 $(BUILD)/signoff/command_$$name.log | grep -q '^SIGNOFF PASS' || failed=$$((failed + 1)); \
	done; \
	for check in $(SIGNOFF_CHECKS) $(SIGNOFF_SWAP_CHECKS); do \
	  echo "signoff: $$check, log in $(BUILD)/signoff/checks/$$check.log"; \
	  if $(MAKE) --no-print-directory $$check > $(BUILD)/signoff/checks/$$check.log 2>&1; then \
	    echo "PASS  $$check"; \
	  else \
	    echo "FAIL  $$check"; tail -5 $(BUILD)/signoff/checks/$$check.log; failed=$$((failed + 1)); \
	  fi; \
	done; \
	for name in dpfe dpfe_swap; do echo "signoff: $$name: $$(tail -1 $(BUILD)/signoff/command_$$name.log)"; done; \
	echo "signoff: $$failed of $$(( $(words $(SIGNOFF_CHECKS) $(SIGNOFF_SWAP_CHECKS)) + 2 )) parts failed"; \
	test $$failed -eq 0

clean:
	rm -rf $(BUILD)/flow $(BUILD)/signoff $(BUILD)/eco
