# Hand-off abstract check

HANDOFF_LEF ?= $(BACKEND_VIEWS)/dpfe.lef
HANDOFF_DEF ?= $(BACKEND_BUILD)/13_final.def
HANDOFF_TECH_LEF ?= $(BACKEND_PLATFORM)/lef/asap7_tech_1x_201209.lef
HANDOFF_CHECK := $(PYTHON) $(BACKEND_ROOT)/scripts/check_lef.py
HANDOFF_CASES := $(BACKEND_ROOT)/tests/cases/lef_check
HANDOFF_OUT ?= $(BACKEND_ROOT)/build/handoff

.PHONY: check-lef check-lef-bad

# Reserved tracks, pins and size of the abstract against the final layout's die and tracks
check-lef:
	@$(HANDOFF_CHECK) $(HANDOFF_LEF) --tech $(HANDOFF_TECH_LEF) --def $(HANDOFF_DEF) \
	  --ports $(BACKEND_ROOT)/doc/interface.rst

# A small block passes as drawn and must fail with a pin on the wrong edge or a reserved track covered
# A run that stops early exits with 2, which does not count as the expected failure.
check-lef-bad:
	@echo "check-lef-bad: checking the drawn case"
	@mkdir -p $(HANDOFF_OUT)
	@$(HANDOFF_CHECK) $(HANDOFF_CASES)/good.lef --tech $(HANDOFF_TECH_LEF) --def $(HANDOFF_CASES)/block.def \
	  > $(HANDOFF_OUT)/good.log 2>&1 \
	  || { cat $(HANDOFF_OUT)/good.log; echo "check-lef: fails the drawn case, which it must pass"; exit 1; }
	@for planted in "wrong_edge:pin edges: img_valid on M4 at the north edge" \
	  "blocked_track:reserved tracks M7: 1 of 40 tracks blocked"; do \
	  name=$${planted%%:*}; expected=$${planted#*:}; \
	  echo "check-lef-bad: checking the planted case $$name"; \
	  $(HANDOFF_CHECK) $(HANDOFF_CASES)/$$name.lef --tech $(HANDOFF_TECH_LEF) --def $(HANDOFF_CASES)/block.def \
	    > $(HANDOFF_OUT)/$$name.log 2>&1; status=$$?; \
	  grep -F "$$expected" $(HANDOFF_OUT)/$$name.log; \
	  if [ $$status -ne 1 ] || ! grep -qF "$$expected" $(HANDOFF_OUT)/$$name.log; then \
	    tail -5 $(HANDOFF_OUT)/$$name.log; \
	    echo "check-lef: did not reject the planted case $$name as it must (exit $$status)"; exit 1; \
	  fi; \
	done
	@echo "check-lef: rejects both planted cases, as it must"
