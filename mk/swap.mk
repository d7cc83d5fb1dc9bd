# DPFE functional change on release 1.2's routed database: the left/right exchange, CONTROL[26]
#
# Release 1.2's RTL, constraints, testbench and RAM models stay as they are. The change is the
# set of patches in eco/, applied to a copy of the sources under build/eco/src, and a chain of
# stages that start from release 1.2's final database and write the change's own database,
# GDS and views under build/eco/flow. Release 1.2's build is read, never written.

ECO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ECO_BUILD := $(ECO_ROOT)/build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_FLOW := $(ECO_BUILD)/flow
ECO_PATCHES := $(sort $(wildcard $(ECO_ROOT)/eco/*.patch))
ECO_THREADS ?= 8
ECO_START := $(ECO_ROOT)/build/flow/13_final.odb

# The sources that the patches change, copied from the committed tree
ECO_COPIED := rtl tb model design.json

.PHONY: eco-src eco-synth

# Copy and patch the sources; the stamp holds the content of the copied files and the patches,
# so the copy is made again only when one of them changes
$(eval $(call flow_stamp,eco_src,$(ECO_PATCHES) $(shell cd $(ECO_ROOT) && find $(ECO_COPIED) -type f | sort)))
eco-src: $(ECO_SRC)/.patched
$(ECO_SRC)/.patched: $(FLOW_BUILD)/stamps/eco_src.sum
	@rm -rf $(ECO_SRC) $(ECO_SRC).new
	@mkdir -p $(ECO_SRC).new
	@cd $(ECO_ROOT) && cp -r $(ECO_COPIED) $(ECO_SRC).new/
	@for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$(basename $$patch)"; \
	  patch -p1 --forward --batch --no-backup-if-mismatch -d $(ECO_SRC).new < $$patch > $(ECO_BUILD)/patch.log 2>&1 \
	    || { cat $(ECO_BUILD)/patch.log; echo "eco: $$(basename $$patch) does not apply"; exit 1; }; \
	  if grep -q -i 'fuzz\|offset' $(ECO_BUILD)/patch.log; then \
	    cat $(ECO_BUILD)/patch.log; echo "eco: $$(basename $$patch) applies only with fuzz or offset"; exit 1; \
	  fi; \
	done
	@mv $(ECO_SRC).new $(ECO_SRC)
	@touch $@
	@echo "eco: patched sources in $(ECO_SRC)"

# Synthesis of the patched RTL with release 1.2's settings: the same configuration, constraints
# and naming script, only the RTL files differ
ECO_RTL = $(ECO_SRC)/rtl/dpfe_pkg.sv $(filter-out %/dpfe_pkg.sv,$(sort $(wildcard $(ECO_SRC)/rtl/*.sv)))
ECO_SYNTH := $(ECO_BUILD)/synth
ECO_NETLIST := $(ECO_BUILD)/1_synth.v
ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) \
  WORK_HOME=$(ECO_SYNTH) PLATFORM_DIR=$(FLOW_PLATFORM) NUM_CORES=$(ECO_THREADS)

# The patched RTL's content: a change to the other patches does not synthesize again
$(ECO_BUILD)/rtl.sum: $(ECO_SRC)/.patched
	@cd $(ECO_SRC) && sha1sum rtl/*.sv > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

eco-synth: $(ECO_NETLIST)
$(ECO_NETLIST): $(ECO_BUILD)/rtl.sum $(FLOW_BUILD)/stamps/synth.sum | $(FLOW_RULES)
	@mkdir -p $(ECO_BUILD)
	@echo "eco: synthesis of the patched RTL started, log in $(ECO_BUILD)/synth.log"
	@$(ECO_ORFS) clean_synth > /dev/null
	@$(ECO_ORFS) VERILOG_FILES="$(ECO_RTL)" synth > $(ECO_BUILD)/synth.log 2>&1 || { tail -40 $(ECO_BUILD)/synth.log; exit 1; }
	@grep -A3 "Chip area for module" $(ECO_SYNTH)/reports/asap7/dpfe/base/synth_stat.txt
	@cp $(ECO_SYNTH)/results/asap7/dpfe/base/1_2_yosys.v $@

# Stages on the routed database, each an openroad run that saves one database in build/eco/flow
ECO_ENV = DPFE_ROOT=$(ECO_ROOT) DPFE_VARS=$(BACKEND_VARS) DPFE_BUILD=$(ECO_FLOW) DPFE_RULES=$(BACKEND_RULES) \
  DPFE_SCAN_DIR=$(ECO_ROOT)/flow/scan DPFE_ECO_START=$(ECO_START) DPFE_ECO_CHAINS=$(BACKEND_BUILD)/scan_chains_tree.txt
ECO_OPENROAD = openroad -threads $(ECO_THREADS) -no_splash -exit

# Run a stage script, keep its log, show its tail if it fails and record its time
define eco_stage
	@mkdir -p $(ECO_FLOW)/logs
	@echo "eco: $(notdir $(basename $(1))) started, log in $(ECO_FLOW)/logs/$(notdir $(basename $(1))).log"
	@start=$$(date +%s); \
	cd $(ECO_ROOT) && $(ECO_ENV) $(ECO_OPENROAD) $(1) > $(ECO_FLOW)/logs/$(notdir $(basename $(1))).log 2>&1 \
	  || { tail -40 $(ECO_FLOW)/logs/$(notdir $(basename $(1))).log; echo "eco: $(notdir $(basename $(1))) failed"; exit 1; }; \
	echo "$(notdir $(basename $(1))) $$(( $$(date +%s) - start )) $(ECO_THREADS)" >> $(ECO_FLOW)/stage_times.txt
	@grep -E '^(eco|flow|rules|scan):' $(ECO_FLOW)/logs/$(notdir $(basename $(1))).log
endef

define eco_stamp
$(ECO_FLOW)/stamps/$(1).sum: FORCE
	@mkdir -p $$(@D)
	@sha1sum $(2) > $$@.new 2>&1 || { cat $$@.new; rm -f $$@.new; exit 1; }
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

ECO_COMMON := $(ECO_ROOT)/flow/util.tcl $(ECO_ROOT)/flow/corners.tcl $(ECO_ROOT)/flow/eco/common.tcl $(BACKEND_RULES)
$(eval $(call eco_stamp,slack,$(ECO_ROOT)/scripts/eco/start_slack.tcl $(ECO_ROOT)/constraints/dpfe_func.sdc $(ECO_ROOT)/flow/util.tcl))
$(eval $(call eco_stamp,cones,$(ECO_ROOT)/scripts/eco/cones.py $(ECO_ROOT)/scripts/eco/netlist.py))
$(eval $(call eco_stamp,netlist,$(ECO_ROOT)/flow/eco/netlist.tcl $(ECO_COMMON)))
$(eval $(call eco_stamp,place,$(ECO_ROOT)/flow/eco/place.tcl $(ECO_ROOT)/flow/scan/chains.tcl $(ECO_COMMON)))
$(eval $(call eco_stamp,spef,$(ECO_ROOT)/flow/eco/spef.tcl $(ECO_ROOT)/scripts/eco/spef_drop.py $(ECO_COMMON)))
$(eval $(call eco_stamp,repair,$(ECO_ROOT)/flow/eco/repair.tcl $(ECO_ROOT)/constraints/dpfe_func.sdc $(ECO_COMMON)))
$(eval $(call eco_stamp,shift,$(ECO_ROOT)/flow/eco/shift.tcl $(ECO_ROOT)/constraints/dpfe_shift.sdc $(ECO_COMMON)))
$(eval $(call eco_stamp,route,$(ECO_ROOT)/flow/eco/route.tcl $(ECO_ROOT)/eco/route_faults.txt $(ECO_ROOT)/flow/clock_nets.tcl $(ECO_ROOT)/flow/locked.tcl $(ECO_COMMON)))
$(eval $(call eco_stamp,final,$(ECO_ROOT)/flow/final.tcl $(ECO_COMMON) $(ECO_ROOT)/constraints/dpfe_func.sdc))
$(eval $(call eco_stamp,views,$(ECO_ROOT)/flow/views.tcl $(ECO_ROOT)/flow/cover.tcl $(ECO_COMMON) $(ECO_ROOT)/constraints/dpfe_func.sdc))

.PHONY: eco-cones eco-netlist eco-place eco-repair eco-route eco-final eco-gds eco-views eco

# Setup slack at each logic cell of the start database, with its extracted wires
$(ECO_FLOW)/start_slack.txt: $(ECO_START) $(ECO_FLOW)/stamps/slack.sum
	@mkdir -p $(ECO_FLOW)/logs
	@echo "eco: start_slack started, log in $(ECO_FLOW)/logs/start_slack.log"
	@start=$$(date +%s); \
	cd $(ECO_ROOT) && $(ECO_ENV) DPFE_SLACK_OUT=$@ $(ECO_OPENROAD) scripts/eco/start_slack.tcl > $(ECO_FLOW)/logs/start_slack.log 2>&1 \
	  || { tail -20 $(ECO_FLOW)/logs/start_slack.log; echo "eco: start_slack failed"; exit 1; }; \
	echo "start_slack $$(( $$(date +%s) - start )) $(ECO_THREADS)" > $(ECO_FLOW)/slack_time.txt
	@grep '^slack:' $(ECO_FLOW)/logs/start_slack.log

# Cones of the new and changed registers, from both syntheses
eco-cones: $(ECO_FLOW)/cones.tcl
$(ECO_FLOW)/cones.tcl: $(ECO_NETLIST) $(FLOW_NETLIST) $(ECO_FLOW)/start_slack.txt $(ECO_FLOW)/stamps/cones.sum
	@python3 $(ECO_ROOT)/scripts/eco/cones.py --start $(FLOW_NETLIST) --patched $(ECO_NETLIST) \
	  --lef $(BACKEND_PLATFORM)/lef/*.lef --select beat_swap --stage u_gain.sample --changed u_stats.ev_zone_overrun --changed u_packet.rb_valid \
	  --slack $(ECO_FLOW)/start_slack.txt --out $@

eco-netlist: $(ECO_FLOW)/12_swap_netlist.odb
$(ECO_FLOW)/12_swap_netlist.odb: $(ECO_START) $(ECO_FLOW)/cones.tcl $(ECO_FLOW)/stamps/netlist.sum
	@cp $(ECO_FLOW)/slack_time.txt $(ECO_FLOW)/stage_times.txt
	$(call eco_stage,flow/eco/netlist.tcl)

eco-place: $(ECO_FLOW)/12_swap_placed.odb
$(ECO_FLOW)/12_swap_placed.odb: $(ECO_FLOW)/12_swap_netlist.odb $(ECO_FLOW)/stamps/place.sum
	$(call eco_stage,flow/eco/place.tcl)

# Extraction in a session of its own, then functional repair, then shift-mode hold and the
# nets to route again
eco-repair: $(ECO_FLOW)/12_eco_placed.odb
$(ECO_FLOW)/12_swap.spef: $(ECO_FLOW)/12_swap_placed.odb $(ECO_FLOW)/stamps/spef.sum
	$(call eco_stage,flow/eco/spef.tcl)
$(ECO_FLOW)/12_swap_repaired.odb: $(ECO_FLOW)/12_swap.spef $(ECO_FLOW)/stamps/repair.sum
	$(call eco_stage,flow/eco/repair.tcl)
$(ECO_FLOW)/12_eco_placed.odb: $(ECO_FLOW)/12_swap_repaired.odb $(ECO_FLOW)/stamps/shift.sum
	$(call eco_stage,flow/eco/shift.tcl)

# The change's route with the trunk nets held, then release 1.2's own final, stream and view
# scripts on the change's folder
eco-route: $(ECO_FLOW)/12_route.odb
$(ECO_FLOW)/12_route.odb: $(ECO_FLOW)/12_eco_placed.odb $(ECO_FLOW)/stamps/route.sum
	$(call eco_stage,flow/eco/route.tcl)

eco-final: $(ECO_FLOW)/13_final.odb
$(ECO_FLOW)/13_final.odb: $(ECO_FLOW)/12_route.odb $(ECO_FLOW)/stamps/final.sum
	$(call eco_stage,flow/final.tcl)

eco-gds: $(ECO_FLOW)/13_final.gds
$(ECO_FLOW)/13_final.gds: $(ECO_FLOW)/13_final.odb
	@echo "eco: streaming $@, log in $(ECO_FLOW)/logs/gds.log"
	@start=$$(date +%s); \
	python3 $(BACKEND_FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(BACKEND_PLATFORM)/KLayout/asap7.lyt --output $(ECO_FLOW)/klayout.lyt \
	  --lef-files $(BACKEND_LEFS) --reference-dir $(ECO_FLOW) --use-relative-paths \
	&& cd $(ECO_FLOW) && GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=dpfe \
	  -rd in_def=13_final.def -rd in_files="$(BACKEND_GDS)" -rd seal_file="" \
	  -rd out_file=13_final.partial.gds -rd tech_file=klayout.lyt -rd layer_map="" \
	  -r $(BACKEND_FLOW_HOME)/util/def2stream.py > $(ECO_FLOW)/logs/gds.log 2>&1 \
	  || { tail -20 $(ECO_FLOW)/logs/gds.log; echo "eco: streaming failed"; exit 1; }; \
	echo "gds $$(( $$(date +%s) - start )) $(ECO_THREADS)" >> $(ECO_FLOW)/stage_times.txt
	@if grep -E 'ERROR|No such file|cannot' $(ECO_FLOW)/logs/gds.log; then echo "eco: streaming reported errors"; exit 1; fi
	@mv $(ECO_FLOW)/13_final.partial.gds $@
	@echo "eco: wrote $@"

# Hand-off views of the change, each corner in a session of its own
eco-views: $(ECO_FLOW)/views/dpfe.lef
$(ECO_FLOW)/views/dpfe.lef: $(ECO_FLOW)/13_final.odb $(ECO_FLOW)/13_final.gds $(ECO_FLOW)/stamps/views.sum
	@mkdir -p $(ECO_FLOW)/views
	@start=$$(date +%s); \
	for corner in slow fast typical; do \
	  echo "eco: views at the $$corner corner, log in $(ECO_FLOW)/logs/views_$$corner.log"; \
	  (cd $(ECO_ROOT) && DPFE_VIEW_CORNER=$$corner $(ECO_ENV) $(ECO_OPENROAD) flow/views.tcl) \
	    > $(ECO_FLOW)/logs/views_$$corner.log 2>&1 \
	    || { tail -30 $(ECO_FLOW)/logs/views_$$corner.log; echo "eco: views failed"; exit 1; }; \
	  grep '^flow:' $(ECO_FLOW)/logs/views_$$corner.log; \
	done; \
	echo "views $$(( $$(date +%s) - start )) $(ECO_THREADS)" >> $(ECO_FLOW)/stage_times.txt
	@cp $(ECO_FLOW)/13_final.v $(ECO_FLOW)/views/dpfe.v
	@cp $(ECO_FLOW)/13_final.spef $(ECO_FLOW)/views/dpfe.spef
	@cp $(ECO_FLOW)/13_final.gds $(ECO_FLOW)/views/dpfe.gds
	@ls $(ECO_FLOW)/views
	@echo "eco: stage times in seconds, and threads" && cat $(ECO_FLOW)/stage_times.txt

eco: eco-views

# Time of the change stages, from the start database to the views, against the target of
# 90 minutes on 8 threads; the bad input is a copy with the route stage made too long
ECO_STAGES := start_slack netlist place spef repair shift route final gds views
ECO_STAGE_TIME = python3 $(ECO_ROOT)/scripts/eco/stage_time.py --stages $(ECO_STAGES) --threads 8 --minutes 90
.PHONY: eco-time-check eco-time-check-bad
eco-time-check:
	@$(ECO_STAGE_TIME) $(ECO_FLOW)/stage_times.txt

eco-time-check-bad:
	@mkdir -p $(ECO_CHECK_DIR)/time
	@awk '$$1 == "route" {$$2 = 5401} {print}' $(ECO_FLOW)/stage_times.txt > $(ECO_CHECK_DIR)/time/stage_times.txt
	@if $(ECO_STAGE_TIME) $(ECO_CHECK_DIR)/time/stage_times.txt; then \
	  echo "eco-time-check-bad: a route stage of 90 min passed, which the check must fail"; exit 1; \
	fi
	@echo "eco-time-check-bad: the check rejects a route stage of 90 min, as it must"

# The project's own checks on the change's database, netlist, views and patched RTL
# Each bad input is made from the change's own files where the check reads them.
ECO_CHECK_DIR := $(ECO_BUILD)/checks
ECO_FINAL := $(ECO_FLOW)/13_final.odb
.PHONY: eco-rules-check eco-rules-check-planted eco-scan-shift eco-scan-shift-bad eco-check-floorplan \
  eco-check-floorplan-bad eco-check-clocks eco-check-clocks-bad eco-check-vt eco-check-vt-bad eco-xreset eco-xreset-bad \
  eco-check-lef eco-power-sources-check

eco-rules-check: $(ECO_FINAL)
	$(MAKE) --no-print-directory rules-check ODB=$(ECO_FINAL) RULES_BUILD_DIR=$(ECO_CHECK_DIR)/rules

eco-rules-check-planted: $(ECO_FINAL)
	$(MAKE) --no-print-directory rules-check-planted ODB=$(ECO_FINAL) RULES_BUILD_DIR=$(ECO_CHECK_DIR)/rules

eco-scan-shift: $(ECO_FINAL)
	$(MAKE) --no-print-directory scan-shift NETLIST=$(ECO_FLOW)/13_final.v CHAINS=$(ECO_FLOW)/scan_chains_tree.txt \
	  RULES_BUILD_DIR=$(ECO_CHECK_DIR)/rules

eco-scan-shift-bad: $(ECO_FINAL)
	$(MAKE) --no-print-directory scan-shift-bad NETLIST=$(ECO_FLOW)/13_final.v CHAINS=$(ECO_FLOW)/scan_chains_tree.txt \
	  RULES_BUILD_DIR=$(ECO_CHECK_DIR)/rules

eco-check-floorplan: $(ECO_FINAL)
	@cd $(ECO_ROOT) && DPFE_CHECK_DB=$(ECO_FINAL) DPFE_CHECK_SETTINGS=$(ECO_ROOT)/flow/config.mk \
	  DPFE_CHECK_CHAINS=$(ECO_FLOW)/scan_chains_tree.txt \
	  openroad -threads 4 -no_splash -exit scripts/check_floorplan.tcl

# A moved RAM, a chain record that mixes clocks and one with uneven chains, all from the change's files
eco-check-floorplan-bad: $(ECO_FINAL)
	@mkdir -p $(ECO_CHECK_DIR)/floorplan
	@cd $(ECO_ROOT) && DPFE_VARS=$(BACKEND_VARS) DPFE_BAD_IN=$(ECO_FINAL) DPFE_BAD_OUT=$(ECO_CHECK_DIR)/floorplan/moved_ram.odb \
	  openroad -no_splash -exit $(FLOW_BAD)/move_ram.tcl > $(ECO_CHECK_DIR)/floorplan/move_ram.log 2>&1
	@python3 $(FLOW_BAD)/bad_chains.py $(ECO_FLOW)/scan_chains_tree.txt $(ECO_CHECK_DIR)/floorplan
	@for case in "moved_ram.odb:$(ECO_FLOW)/scan_chains_tree.txt:" "$(ECO_FINAL):mixed_clocks.txt:chains/domains" \
	    "$(ECO_FINAL):unbalanced.txt:chains/balance"; do \
	  db=$${case%%:*}; rest=$${case#*:}; record=$${rest%%:*}; item=$${rest#*:}; \
	  case $$db in /*) ;; *) db=$(ECO_CHECK_DIR)/floorplan/$$db;; esac; \
	  case $$record in /*) ;; *) record=$(ECO_CHECK_DIR)/floorplan/$$record;; esac; \
	  if cd $(ECO_ROOT) && DPFE_CHECK_DB=$$db DPFE_CHECK_SETTINGS=$(ECO_ROOT)/flow/config.mk DPFE_CHECK_CHAINS=$$record \
	      openroad -threads 4 -no_splash -exit scripts/check_floorplan.tcl > $(ECO_CHECK_DIR)/floorplan/check.log 2>&1; then \
	    echo "eco: check_floorplan passed $$(basename $$db) with $$(basename $$record), which it must fail"; exit 1; \
	  fi; \
	  grep '^FAIL' $(ECO_CHECK_DIR)/floorplan/check.log; \
	  grep -q "^FAIL $$item" $(ECO_CHECK_DIR)/floorplan/check.log \
	    || { tail -5 $(ECO_CHECK_DIR)/floorplan/check.log; echo "eco: check_floorplan did not fail $$item"; exit 1; }; \
	  echo "eco: check_floorplan rejects $$(basename $$db) with $$(basename $$record) on $$item, as it must"; \
	done

eco-check-clocks: $(ECO_FINAL)
	$(MAKE) --no-print-directory check-clocks BACKEND_CHECK_DB=$(ECO_FINAL)

eco-check-clocks-bad: $(ECO_FINAL)
	@mkdir -p $(ECO_CHECK_DIR)/clocks
	@cd $(ECO_ROOT) && CLOCK_ODB=$(ECO_FINAL) CLOCK_PLANTED=$(ECO_CHECK_DIR)/clocks/planted.odb \
	  openroad -no_splash -exit tests/cases/clock_check/plant_skew.tcl 2>&1 | grep '^plant:'
	@if $(MAKE) --no-print-directory check-clocks BACKEND_CHECK_DB=$(ECO_CHECK_DIR)/clocks/planted.odb; then \
	  echo "eco: check-clocks passed the planted skew, which it must fail"; exit 1; \
	fi
	@echo "eco: check-clocks rejects the planted skew on the change's database, as it must"

eco-check-vt: $(ECO_FINAL)
	$(MAKE) --no-print-directory check-vt BACKEND_CHECK_DB=$(ECO_FINAL)

eco-check-vt-bad: $(ECO_FINAL)
	@mkdir -p $(ECO_CHECK_DIR)/vt
	@cd $(ECO_ROOT) && VT_ODB=$(ECO_FINAL) VT_PLANTED=$(ECO_CHECK_DIR)/vt/planted.odb \
	  openroad -no_splash -exit tests/cases/vt_check/plant_slvt.tcl 2>&1 | grep '^plant:'
	@if $(MAKE) --no-print-directory check-vt BACKEND_CHECK_DB=$(ECO_CHECK_DIR)/vt/planted.odb; then \
	  echo "eco: check-vt passed the planted SLVT cells, which it must fail"; exit 1; \
	fi
	@echo "eco: check-vt rejects the planted SLVT cells on the change's database, as it must"

eco-xreset: $(ECO_SRC)/.patched
	@cd $(ECO_ROOT) && XRESET_RTL=$(ECO_SRC)/rtl FLOW_HOME=$(BACKEND_FLOW_HOME) scripts/xreset/run.sh $(ECO_CHECK_DIR)/xreset/run

eco-xreset-bad: $(ECO_SRC)/.patched
	@if cd $(ECO_ROOT) && XRESET_RTL=$(ECO_SRC)/rtl FLOW_HOME=$(BACKEND_FLOW_HOME) scripts/xreset/run.sh $(ECO_CHECK_DIR)/xreset/bad +skip_reset > /dev/null 2>&1; then \
	  echo "eco: xreset passed a run without reset, which it must fail"; exit 1; \
	fi
	@grep -E '^xreset: [0-9]+ unknown|^XRESET' $(ECO_CHECK_DIR)/xreset/bad/simulate.log
	@echo "eco: xreset rejects a run without reset of the patched RTL, as it must"

eco-check-lef: $(ECO_FLOW)/views/dpfe.lef
	$(MAKE) --no-print-directory check-lef HANDOFF_LEF=$(ECO_FLOW)/views/dpfe.lef HANDOFF_DEF=$(ECO_FLOW)/13_final.def

eco-power-sources-check: $(ECO_FINAL)
	@mkdir -p $(ECO_CHECK_DIR)/power
	@cd $(ECO_ROOT) && DPFE_POWER_DB=$(ECO_FINAL) DPFE_POWER_OUT=$(ECO_CHECK_DIR)/power/dpfe.power.toml \
	  openroad -no_splash -exit scripts/power_sources.tcl 2>&1 | grep '^power_sources:'
	@diff $(ECO_ROOT)/signoff/dpfe.power.toml $(ECO_CHECK_DIR)/power/dpfe.power.toml \
	  || { echo "eco: signoff/dpfe.power.toml does not match the change's layout"; exit 1; }
	@echo "eco: the feed points match the change's layout"

# Frozen exceptions of the change, written from its final database and compared at each sign-off
.PHONY: eco-frozen eco-frozen-check eco-frozen-check-bad
ECO_FROZEN_COMMITTED ?= $(ECO_ROOT)/signoff/dpfe_swap.frozen.toml
ECO_FROZEN = cd $(ECO_ROOT) && DPFE_ROOT=$(ECO_ROOT) DPFE_BUILD=$(ECO_FLOW) DPFE_FROZEN_DB=$(ECO_FINAL) \
  DPFE_FROZEN_OUT=$(1) openroad -no_splash -exit scripts/eco/frozen.tcl
eco-frozen: $(ECO_FINAL)
	@$(call ECO_FROZEN,signoff/dpfe_swap.frozen.toml) 2>&1 | grep '^frozen:'

eco-frozen-check: $(ECO_FINAL)
	@mkdir -p $(ECO_CHECK_DIR)/frozen
	@$(call ECO_FROZEN,$(ECO_CHECK_DIR)/frozen/dpfe_swap.frozen.toml) 2>&1 | grep '^frozen:'
	@diff $(ECO_FROZEN_COMMITTED) $(ECO_CHECK_DIR)/frozen/dpfe_swap.frozen.toml \
	  || { echo "eco: $(ECO_FROZEN_COMMITTED) does not match the change's final database"; exit 1; }
	@echo "eco: the frozen exceptions match the change's final database"

# A frozen table with one exception left out must fail the comparison
eco-frozen-check-bad: $(ECO_FINAL)
	@mkdir -p $(ECO_CHECK_DIR)/frozen
	@sed '0,/^  "/{/^  "/d}' $(ECO_ROOT)/signoff/dpfe_swap.frozen.toml > $(ECO_CHECK_DIR)/frozen/short.toml
	@if $(MAKE) --no-print-directory eco-frozen-check ECO_FROZEN_COMMITTED=$(ECO_CHECK_DIR)/frozen/short.toml > /dev/null 2>&1; then \
	  echo "eco: eco-frozen-check passed a table with one exception left out, which it must fail"; exit 1; \
	fi
	@echo "eco: eco-frozen-check rejects a table with one exception left out, as it must"

# Layout picture of the change, with the places of its new cells outlined
.PHONY: eco-picture
eco-picture: $(ECO_FLOW)/13_final.gds
	@cd $(ECO_ROOT) && DPFE_ROOT=$(ECO_ROOT) DPFE_BUILD=$(ECO_FLOW) DPFE_MARKS_DB=$(ECO_FINAL) DPFE_MARKS_OUT=$(ECO_FLOW)/swap_cells.marks \
	  openroad -no_splash -exit scripts/eco/marks.tcl 2>&1 | grep '^marks:'
	python3 scripts/layout_picture.py $< runs/layout_swap.png 900 \
	  $(BACKEND_PLATFORM)/lef/fakeram_256x128.lef $(BACKEND_PLATFORM)/lef/fakeram_256x64.lef \
	  $(BACKEND_PLATFORM)/lef/fakeram7_256x256.lef --mark=$(ECO_FLOW)/swap_cells.marks
