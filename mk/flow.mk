# DPFE synthesis, floorplan and placement

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= $(FLOW_ROOT)/build/flow
FLOW_PLATFORM ?= $(FLOW_ROOT)/build/platform/asap7
FLOW_RULES ?= $(FLOW_PLATFORM)/dpfe_rules.tcl
FLOW_SCAN ?= $(FLOW_ROOT)/flow/scan
FLOW_THREADS ?= 4
# CI places without the timing-driven and routability passes, which take most of its time
FLOW_PLACE_MODE ?= full
FLOW_CONFIG := $(FLOW_ROOT)/flow/config.mk
FLOW_SDC := $(FLOW_ROOT)/constraints/dpfe_func.sdc
FLOW_RTL = $(FLOW_ROOT)/rtl/dpfe_pkg.sv $(filter-out %/dpfe_pkg.sv,$(sort $(wildcard $(FLOW_ROOT)/rtl/*.sv)))
FLOW_UTIL := $(FLOW_ROOT)/flow/util.tcl

# Synthesis through ORFS
FLOW_SYNTH := $(FLOW_BUILD)/synth
FLOW_NETLIST := $(FLOW_SYNTH)/results/asap7/dpfe/base/1_2_yosys.v
FLOW_VARS := $(FLOW_SYNTH)/objects/asap7/dpfe/base/vars.tcl
FLOW_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) \
  WORK_HOME=$(FLOW_SYNTH) PLATFORM_DIR=$(FLOW_PLATFORM) NUM_CORES=$(FLOW_THREADS) \
  VERILOG_FILES="$(FLOW_RTL)"

# Own stages, each an openroad run that saves one database
FLOW_RUN = cd $(FLOW_ROOT) && DPFE_ROOT=$(FLOW_ROOT) DPFE_VARS=$(FLOW_VARS) DPFE_BUILD=$(FLOW_BUILD) DPFE_NETLIST=$(FLOW_NETLIST) \
  DPFE_SCAN_DIR=$(FLOW_SCAN) DPFE_RULES=$(FLOW_RULES) SCAN_CHAINS_FILE=$(FLOW_BUILD)/scan_chains.txt \
  DPFE_PLACE_MODE=$(FLOW_PLACE_MODE) \
  openroad -threads $(FLOW_THREADS) -no_splash -exit

# Run a stage script, keep its log and show its tail if it fails
define flow_stage
	@mkdir -p $(FLOW_BUILD)/logs
	@echo "flow: $(1) started, log in $(FLOW_BUILD)/logs/$(1).log"
	@$(FLOW_RUN) $(FLOW_ROOT)/flow/$(1).tcl > $(FLOW_BUILD)/logs/$(1).log 2>&1 \
	  || { tail -40 $(FLOW_BUILD)/logs/$(1).log; echo "flow: $(1) failed"; exit 1; }
	@grep -E '^(flow|rules|scan):' $(FLOW_BUILD)/logs/$(1).log
endef

# Content stamps, rewritten only when their inputs change
define flow_stamp
$(FLOW_BUILD)/stamps/$(1).sum: FORCE
	@mkdir -p $$(@D)
	@sha1sum $(2) > $$@.new 2>&1 || { cat $$@.new; rm -f $$@.new; exit 1; }
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call flow_stamp,synth,$(FLOW_RTL) $(FLOW_CONFIG) $(FLOW_SDC) $(FLOW_ROOT)/flow/synth_names.tcl))
$(eval $(call flow_stamp,floorplan,$(FLOW_ROOT)/flow/floorplan.tcl $(FLOW_UTIL) $(FLOW_CONFIG) $(FLOW_SDC) $(FLOW_SCAN)/replace.tcl))
$(eval $(call flow_stamp,taps,$(FLOW_ROOT)/flow/taps.tcl $(FLOW_UTIL) $(FLOW_CONFIG)))
$(eval $(call flow_stamp,reserve,$(FLOW_ROOT)/flow/reserve.tcl $(FLOW_UTIL) $(FLOW_RULES)))
$(eval $(call flow_stamp,grid,$(FLOW_ROOT)/flow/grid.tcl $(FLOW_UTIL) $(FLOW_CONFIG) $(FLOW_RULES)))
$(eval $(call flow_stamp,place,$(FLOW_ROOT)/flow/place.tcl $(FLOW_UTIL) $(FLOW_CONFIG) $(FLOW_SDC) $(FLOW_RULES) $(FLOW_SCAN)/stitch.tcl $(FLOW_SCAN)/chains.tcl $(FLOW_BUILD)/stamps/place.mode))

# The placement mode joins the place stamp, so a quick placement is never taken for a full one
$(FLOW_BUILD)/stamps/place.sum: $(FLOW_BUILD)/stamps/place.mode
$(FLOW_BUILD)/stamps/place.mode: FORCE
	@mkdir -p $(@D)
	@echo "$(FLOW_PLACE_MODE)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(eval $(call flow_stamp,repair,$(FLOW_ROOT)/flow/repair.tcl $(FLOW_UTIL) $(FLOW_SDC)))
$(eval $(call flow_stamp,detail,$(FLOW_ROOT)/flow/detail.tcl $(FLOW_UTIL) $(FLOW_SDC) $(FLOW_RULES)))

.PHONY: FORCE synth floorplan taps reserve grid place repair detail flow-ci check-floorplan check-floorplan-bad
FORCE:

# The platform copy with its rule procedures comes from make platform
synth: $(FLOW_NETLIST)
$(FLOW_NETLIST): $(FLOW_BUILD)/stamps/synth.sum | $(FLOW_RULES)
	@echo "flow: synthesis started, log in $(FLOW_SYNTH)/logs"
	@$(FLOW_ORFS) clean_synth > /dev/null
	@$(FLOW_ORFS) synth > $(FLOW_BUILD)/synth.log 2>&1 || { tail -40 $(FLOW_BUILD)/synth.log; exit 1; }
	@grep -A3 "Chip area for module" $(FLOW_SYNTH)/reports/asap7/dpfe/base/synth_stat.txt
	@cp $(FLOW_NETLIST) $(FLOW_BUILD)/1_synth.v

$(FLOW_VARS): $(FLOW_BUILD)/stamps/synth.sum
	@$(FLOW_ORFS) vars > /dev/null

floorplan: $(FLOW_BUILD)/2_floorplan.odb
$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_NETLIST) $(FLOW_VARS) $(FLOW_BUILD)/stamps/floorplan.sum
	$(call flow_stage,floorplan)

taps: $(FLOW_BUILD)/3_taps.odb
$(FLOW_BUILD)/3_taps.odb: $(FLOW_BUILD)/2_floorplan.odb $(FLOW_BUILD)/stamps/taps.sum
	$(call flow_stage,taps)

reserve: $(FLOW_BUILD)/4_reserve.odb
$(FLOW_BUILD)/4_reserve.odb: $(FLOW_BUILD)/3_taps.odb $(FLOW_BUILD)/stamps/reserve.sum
	$(call flow_stage,reserve)

grid: $(FLOW_BUILD)/5_grid.odb
$(FLOW_BUILD)/5_grid.odb: $(FLOW_BUILD)/4_reserve.odb $(FLOW_BUILD)/stamps/grid.sum
	$(call flow_stage,grid)

place: $(FLOW_BUILD)/6_place.odb
$(FLOW_BUILD)/6_place.odb: $(FLOW_BUILD)/5_grid.odb $(FLOW_BUILD)/stamps/place.sum
	$(call flow_stage,place)

repair: $(FLOW_BUILD)/7_repair.odb
$(FLOW_BUILD)/7_repair.odb: $(FLOW_BUILD)/6_place.odb $(FLOW_BUILD)/stamps/repair.sum
	$(call flow_stage,repair)

detail: $(FLOW_BUILD)/8_detail.odb
$(FLOW_BUILD)/8_detail.odb: $(FLOW_BUILD)/7_repair.odb $(FLOW_BUILD)/stamps/detail.sum
	$(call flow_stage,detail)

# Floorplan and scan targets on the placed database
FLOW_CHECK_DB ?= $(FLOW_BUILD)/6_place.odb
FLOW_CHECK_SETTINGS ?= $(FLOW_CONFIG)
FLOW_CHECK = openroad -threads $(FLOW_THREADS) -no_splash -exit $(FLOW_ROOT)/scripts/check_floorplan.tcl

check-floorplan: $(FLOW_CHECK_DB)
	@cd $(FLOW_ROOT) && DPFE_CHECK_DB=$(FLOW_CHECK_DB) DPFE_CHECK_SETTINGS=$(FLOW_CHECK_SETTINGS) \
	  DPFE_CHECK_CHAINS=$(FLOW_BUILD)/scan_chains.txt $(FLOW_CHECK)

# The check must fail on a moved RAM, on settings with the wrong aspect, on a chain record
# that mixes clocks and on one with uneven chains
FLOW_BAD := $(FLOW_ROOT)/tests/cases/floorplan_check
check-floorplan-bad: $(FLOW_BUILD)/6_place.odb
	@mkdir -p $(FLOW_BUILD)/bad
	@cd $(FLOW_ROOT) && DPFE_VARS=$(FLOW_VARS) DPFE_BAD_IN=$(FLOW_BUILD)/6_place.odb \
	  DPFE_BAD_OUT=$(FLOW_BUILD)/bad/moved_ram.odb openroad -no_splash -exit $(FLOW_BAD)/move_ram.tcl > $(FLOW_BUILD)/bad/move_ram.log 2>&1
	@for case in "$(FLOW_BUILD)/bad/moved_ram.odb $(FLOW_CONFIG)" "$(FLOW_BUILD)/6_place.odb $(FLOW_BAD)/wrong_aspect.mk"; do \
	  set -- $$case; \
	  if cd $(FLOW_ROOT) && DPFE_CHECK_DB=$$1 DPFE_CHECK_SETTINGS=$$2 DPFE_CHECK_CHAINS=$(FLOW_BUILD)/scan_chains.txt \
	      $(FLOW_CHECK) > $(FLOW_BUILD)/bad/check.log 2>&1; then \
	    echo "flow: check_floorplan passed $$1 with $$2, which it must fail"; exit 1; \
	  fi; \
	  grep '^FAIL' $(FLOW_BUILD)/bad/check.log; \
	  echo "flow: check_floorplan rejects $$(basename $$1) with $$(basename $$2), as it must"; \
	done
	@python3 $(FLOW_BAD)/bad_chains.py $(FLOW_BUILD)/scan_chains.txt $(FLOW_BUILD)/bad
	@for case in mixed_clocks:chains/domains unbalanced:chains/balance; do \
	  record=$(FLOW_BUILD)/bad/$${case%%:*}.txt; \
	  if cd $(FLOW_ROOT) && DPFE_CHECK_DB=$(FLOW_BUILD)/6_place.odb DPFE_CHECK_SETTINGS=$(FLOW_CONFIG) DPFE_CHECK_CHAINS=$$record \
	      $(FLOW_CHECK) > $(FLOW_BUILD)/bad/check.log 2>&1; then \
	    echo "flow: check_floorplan passed $$record, which it must fail"; exit 1; \
	  fi; \
	  grep -q "^FAIL $${case#*:}:" $(FLOW_BUILD)/bad/check.log \
	    || { tail -5 $(FLOW_BUILD)/bad/check.log; echo "flow: check_floorplan did not fail $${case#*:} on $$record"; exit 1; }; \
	  grep '^FAIL' $(FLOW_BUILD)/bad/check.log; \
	  echo "flow: check_floorplan rejects $$(basename $$record) on $${case#*:}, as it must"; \
	done

# Continuous integration: the flow through global placement and its checks
flow-ci: place check-floorplan check-floorplan-bad
