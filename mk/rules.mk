# Manufacturability rules and scan targets

RULES_PLATFORM_DIR := build/platform/asap7
RULES_BUILD_DIR := build/rules
RULES_OPENROAD := openroad -no_init -no_splash -exit

.PHONY: platform rules-check rules-check-planted scan-shift scan-shift-bad

# Copy the kit and tighten it
platform: $(RULES_PLATFORM_DIR)/dpfe_rules.tcl

# The clock gates' CLK to GCLK arcs hold when : "(ENA) + (!ENA * SE)", which the timer drops
# when scan_en is held high, so every gated register went untimed in shift mode. The copy
# times the arcs without the condition, as sign-off does.
$(RULES_PLATFORM_DIR)/dpfe_rules.tcl: flow/rules/platform.tcl flow/rules/rules.tcl mk/rules.mk
	@test -d "$(FLOW_HOME)/platforms/asap7" || { echo "platform: FLOW_HOME does not hold the asap7 platform"; exit 1; }
	rm -rf $(RULES_PLATFORM_DIR) $(RULES_PLATFORM_DIR).new
	mkdir -p $(dir $(RULES_PLATFORM_DIR))
	cp -a $(FLOW_HOME)/platforms/asap7 $(RULES_PLATFORM_DIR).new
	for lib in $(RULES_PLATFORM_DIR).new/lib/NLDM/asap7sc7p5t_SEQ_*_nldm_220123.lib; do \
	  sed -i '/timing_type : combinational_/{n;/when : "(ENA) + (!ENA \* SE)";/d}' $$lib; \
	  test $$(grep -c 'when : "(ENA) + (!ENA \* SE)"' $$lib) -eq 30 || { echo "platform: clock gate arcs of $$lib not as expected"; exit 1; }; \
	done
	RULES_PLATFORM_DIR=$(RULES_PLATFORM_DIR).new RULES_SOURCE=flow/rules/rules.tcl \
	  $(RULES_OPENROAD) flow/rules/platform.tcl
	mv $(RULES_PLATFORM_DIR).new $(RULES_PLATFORM_DIR)

# Check a routed database, for example make rules-check ODB=.../6_final.odb
rules-check:
	@test -n "$(ODB)" || { echo "rules-check: give ODB=routed database"; exit 2; }
	RULES_ODB=$(ODB) $(RULES_OPENROAD) scripts/check_rules.tcl

# Plant one violation of each rule and require the check to fail on each
rules-check-planted:
	@test -n "$(ODB)" || { echo "rules-check-planted: give ODB=routed database"; exit 2; }
	mkdir -p $(RULES_BUILD_DIR)
	RULES_ODB=$(ODB) RULES_PLANTED=$(RULES_BUILD_DIR)/planted.odb \
	  $(RULES_OPENROAD) tests/cases/rules_check/plant_violation.tcl

# Shift a pattern through every chain of a stitched netlist
scan-shift:
	@test -n "$(NETLIST)" -a -n "$(CHAINS)" || { echo "scan-shift: give NETLIST=verilog CHAINS=chain record"; exit 2; }
	scripts/scan_shift/run.sh $(NETLIST) $(CHAINS) $(RULES_BUILD_DIR)/scan_shift

# Swap two flops of one chain in the record and require the shift to report exactly those two
SCAN_SHIFT_BAD := $(RULES_BUILD_DIR)/scan_shift_bad
scan-shift-bad:
	@test -n "$(NETLIST)" -a -n "$(CHAINS)" || { echo "scan-shift-bad: give NETLIST=verilog CHAINS=chain record"; exit 2; }
	@rm -rf $(SCAN_SHIFT_BAD)
	@mkdir -p $(SCAN_SHIFT_BAD)
	python3 tests/cases/scan_shift/swap_flops.py $(CHAINS) $(SCAN_SHIFT_BAD)/swapped.txt $(SCAN_SHIFT_BAD)/expected.txt
	@scripts/scan_shift/run.sh $(NETLIST) $(SCAN_SHIFT_BAD)/swapped.txt $(SCAN_SHIFT_BAD)/run; status=$$?; \
	if [ $$status -eq 0 ]; then \
	  echo "scan-shift-bad: passed a record with two flops swapped, which it must fail"; exit 1; \
	fi; \
	if [ $$status -ne 1 ] || ! grep -q '^SCAN SHIFT FAIL$$' $(SCAN_SHIFT_BAD)/run/simulate.log; then \
	  echo "scan-shift-bad: the simulation did not run to its verdict, exit status $$status"; exit 1; \
	fi
	@grep -o '^scan_shift: chain [0-9]* position [0-9]* [^ ]*' $(SCAN_SHIFT_BAD)/run/simulate.log | LC_ALL=C sort > $(SCAN_SHIFT_BAD)/found.txt
	@diff $(SCAN_SHIFT_BAD)/expected.txt $(SCAN_SHIFT_BAD)/found.txt \
	  || { echo "scan-shift-bad: the flops reported are not the two swapped"; exit 1; }
	@echo "scan-shift-bad: rejects the record with two flops swapped, and names both, as it must"
