# DPFE clock tree, routing, final layout and hand-off views

BACKEND_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BACKEND_BUILD ?= $(BACKEND_ROOT)/build/flow
BACKEND_PLATFORM ?= $(BACKEND_ROOT)/build/platform/asap7
BACKEND_RULES ?= $(BACKEND_PLATFORM)/dpfe_rules.tcl
BACKEND_VARS := $(BACKEND_BUILD)/synth/objects/asap7/dpfe/base/vars.tcl
BACKEND_THREADS ?= 8
BACKEND_SDC := $(BACKEND_ROOT)/constraints/dpfe_func.sdc
BACKEND_UTIL := $(BACKEND_ROOT)/flow/util.tcl $(BACKEND_ROOT)/flow/corners.tcl
BACKEND_FLOW_HOME ?= /opt/orfs/flow

# Detailed routing starts only from a global route with this setup WNS or better, in ps
BACKEND_SETUP_FLOOR ?= -60

# Own stages, each an openroad run that saves one database
BACKEND_ENV = DPFE_ROOT=$(BACKEND_ROOT) DPFE_VARS=$(BACKEND_VARS) DPFE_BUILD=$(BACKEND_BUILD) \
  DPFE_RULES=$(BACKEND_RULES) DPFE_SCAN_DIR=$(BACKEND_ROOT)/flow/scan DPFE_ROUTE_SETUP_FLOOR=$(BACKEND_SETUP_FLOOR)
BACKEND_OPENROAD = openroad -threads $(BACKEND_THREADS) -no_splash -exit

# Run a stage script, keep its log and show its tail if it fails
define backend_stage
	@mkdir -p $(BACKEND_BUILD)/logs
	@echo "backend: $(1) started, log in $(BACKEND_BUILD)/logs/$(1).log"
	@cd $(BACKEND_ROOT) && $(BACKEND_ENV) $(BACKEND_OPENROAD) flow/$(1).tcl > $(BACKEND_BUILD)/logs/$(1).log 2>&1 \
	  || { tail -40 $(BACKEND_BUILD)/logs/$(1).log; echo "backend: $(1) failed"; exit 1; }
	@grep -E '^(flow|rules|scan):' $(BACKEND_BUILD)/logs/$(1).log
endef

# Content stamps, rewritten only when their inputs change
define backend_stamp
$(BACKEND_BUILD)/stamps/$(1).sum: FORCE
	@mkdir -p $$(@D)
	@sha1sum $(2) > $$@.new 2>&1 || { cat $$@.new; rm -f $$@.new; exit 1; }
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call backend_stamp,cts,$(BACKEND_ROOT)/flow/cts.tcl $(BACKEND_UTIL) $(BACKEND_SDC) $(BACKEND_RULES)))
$(eval $(call backend_stamp,restitch,$(BACKEND_ROOT)/flow/restitch.tcl $(BACKEND_ROOT)/flow/scan/chains.tcl $(BACKEND_ROOT)/flow/util.tcl))
$(eval $(call backend_stamp,cts_repair,$(BACKEND_ROOT)/flow/cts_repair.tcl $(BACKEND_UTIL) $(BACKEND_SDC) $(BACKEND_RULES)))
$(eval $(call backend_stamp,shift_hold,$(BACKEND_ROOT)/flow/shift_hold.tcl $(BACKEND_UTIL) $(BACKEND_ROOT)/constraints/dpfe_shift.sdc $(BACKEND_RULES)))
$(eval $(call backend_stamp,route,$(BACKEND_ROOT)/flow/route.tcl $(BACKEND_UTIL) $(BACKEND_SDC) $(BACKEND_RULES)))
$(eval $(call backend_stamp,clock_route,$(BACKEND_ROOT)/flow/clock_route.tcl $(BACKEND_ROOT)/flow/clock_recheck.tcl $(BACKEND_ROOT)/flow/cover.tcl $(BACKEND_ROOT)/flow/clock_nets.tcl $(BACKEND_ROOT)/flow/util.tcl $(BACKEND_RULES)))
$(eval $(call backend_stamp,clock_again,$(BACKEND_ROOT)/flow/clock_again.tcl $(BACKEND_ROOT)/flow/clock_recheck.tcl $(BACKEND_ROOT)/flow/cover.tcl $(BACKEND_ROOT)/flow/clock_nets.tcl $(BACKEND_ROOT)/flow/util.tcl $(BACKEND_RULES)))
$(eval $(call backend_stamp,detail_route,$(BACKEND_ROOT)/flow/detail_route.tcl $(BACKEND_ROOT)/flow/clock_nets.tcl $(BACKEND_ROOT)/flow/util.tcl $(BACKEND_RULES)))
$(eval $(call backend_stamp,final,$(BACKEND_ROOT)/flow/final.tcl $(BACKEND_UTIL) $(BACKEND_SDC)))
$(eval $(call backend_stamp,eco,$(BACKEND_ROOT)/flow/eco.tcl $(BACKEND_ROOT)/flow/eco_spef.tcl $(BACKEND_ROOT)/flow/eco_route.tcl $(BACKEND_ROOT)/flow/locked.tcl $(BACKEND_ROOT)/flow/clock_nets.tcl $(BACKEND_UTIL) $(BACKEND_ROOT)/constraints/dpfe_shift.sdc $(BACKEND_RULES)))
$(eval $(call backend_stamp,views,$(BACKEND_ROOT)/flow/views.tcl $(BACKEND_ROOT)/flow/cover.tcl $(BACKEND_ROOT)/flow/util.tcl $(BACKEND_SDC) $(BACKEND_RULES)))

.PHONY: cts restitch cts-repair shift-hold groute clock-route clock-again route eco final gds views signoff-inputs check-clocks check-clocks-bad check-vt \
  check-vt-bad xreset xreset-bad

cts: $(BACKEND_BUILD)/9_cts.odb
$(BACKEND_BUILD)/9_cts.odb: $(BACKEND_BUILD)/8_detail.odb $(BACKEND_BUILD)/stamps/cts.sum
	$(call backend_stage,cts)

# Stitch the chains again by clock leaf, so that hold repair finds most links on one leaf buffer
restitch: $(BACKEND_BUILD)/9_restitch.odb
$(BACKEND_BUILD)/9_restitch.odb: $(BACKEND_BUILD)/9_cts.odb $(BACKEND_BUILD)/stamps/restitch.sum
	$(call backend_stage,restitch)

cts-repair: $(BACKEND_BUILD)/10_cts_repair.odb
$(BACKEND_BUILD)/10_cts_repair.odb: $(BACKEND_BUILD)/9_restitch.odb $(BACKEND_BUILD)/stamps/cts_repair.sum
	$(call backend_stage,cts_repair)

# Hold in shift mode, which the functional constraints do not time at the scan ports
shift-hold: $(BACKEND_BUILD)/10_shift_hold.odb
$(BACKEND_BUILD)/10_shift_hold.odb: $(BACKEND_BUILD)/10_cts_repair.odb $(BACKEND_BUILD)/stamps/shift_hold.sum
	$(call backend_stage,shift_hold)

# Global route stops without a database for detailed routing when it has overflow or
# setup worse than BACKEND_SETUP_FLOOR
groute: $(BACKEND_BUILD)/11_groute.odb
$(BACKEND_BUILD)/11_groute.odb: $(BACKEND_BUILD)/10_shift_hold.odb $(BACKEND_BUILD)/stamps/route.sum
	$(call backend_stage,route)

# The trunk nets route first and alone, then the rest around them, which takes about an hour
clock-route: $(BACKEND_BUILD)/11_clock_route.odb
$(BACKEND_BUILD)/11_clock_route.odb: $(BACKEND_BUILD)/11_groute.odb $(BACKEND_BUILD)/stamps/clock_route.sum
	$(call backend_stage,clock_route)

# Trunk nets that kept pieces off M5 and M6 route once more, each with its own windows only
clock-again: $(BACKEND_BUILD)/11_clock_again.odb
$(BACKEND_BUILD)/11_clock_again.odb: $(BACKEND_BUILD)/11_clock_route.odb $(BACKEND_BUILD)/stamps/clock_again.sum
	$(call backend_stage,clock_again)

route: $(BACKEND_BUILD)/12_route_unfilled.odb
$(BACKEND_BUILD)/12_route_unfilled.odb: $(BACKEND_BUILD)/11_clock_again.odb $(BACKEND_BUILD)/stamps/detail_route.sum
	$(call backend_stage,detail_route)

# Change stage on the routed wires: shift-mode hold with extracted wires, then fill
eco: $(BACKEND_BUILD)/12_route.odb
$(BACKEND_BUILD)/12_route.odb: $(BACKEND_BUILD)/12_route_unfilled.odb $(BACKEND_BUILD)/stamps/eco.sum
	$(call backend_stage,eco_spef)
	$(call backend_stage,eco)
	$(call backend_stage,eco_route)

final: $(BACKEND_BUILD)/13_final.odb
$(BACKEND_BUILD)/13_final.odb: $(BACKEND_BUILD)/12_route.odb $(BACKEND_BUILD)/stamps/final.sum
	$(call backend_stage,final)

# Stream the final DEF with the kit's cells, through a layer file whose LEF paths count from the DEF
BACKEND_LEFS = $(BACKEND_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(BACKEND_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(BACKEND_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(BACKEND_PLATFORM)/lef/fakeram_256x128.lef \
  $(BACKEND_PLATFORM)/lef/fakeram_256x64.lef \
  $(BACKEND_PLATFORM)/lef/fakeram7_256x256.lef
BACKEND_GDS = $(BACKEND_PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds \
  $(BACKEND_PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds

gds: $(BACKEND_BUILD)/13_final.gds
$(BACKEND_BUILD)/13_final.gds: $(BACKEND_BUILD)/13_final.odb
	@echo "backend: streaming $@, log in $(BACKEND_BUILD)/logs/gds.log"
	@python3 $(BACKEND_FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(BACKEND_PLATFORM)/KLayout/asap7.lyt --output $(BACKEND_BUILD)/klayout.lyt \
	  --lef-files $(BACKEND_LEFS) --reference-dir $(BACKEND_BUILD) --use-relative-paths
	@cd $(BACKEND_BUILD) && GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=dpfe \
	  -rd in_def=13_final.def -rd in_files="$(BACKEND_GDS)" -rd seal_file="" \
	  -rd out_file=13_final.partial.gds -rd tech_file=klayout.lyt -rd layer_map="" \
	  -r $(BACKEND_FLOW_HOME)/util/def2stream.py > $(BACKEND_BUILD)/logs/gds.log 2>&1 \
	  || { tail -20 $(BACKEND_BUILD)/logs/gds.log; echo "backend: streaming failed"; exit 1; }
	@if grep -E 'ERROR|No such file|cannot' $(BACKEND_BUILD)/logs/gds.log; then echo "backend: streaming reported errors"; exit 1; fi
	@mv $(BACKEND_BUILD)/13_final.partial.gds $@
	@grep -E 'INFO|WARNING' $(BACKEND_BUILD)/logs/gds.log | sort | uniq -c | sort -rn | head -5
	@echo "backend: wrote $@"

# Hand-off views: LEF, Liberty for each corner in a session of its own, netlist, SPEF, SDC and GDS
BACKEND_VIEWS := $(BACKEND_BUILD)/views
views: $(BACKEND_VIEWS)/dpfe.lef
$(BACKEND_VIEWS)/dpfe.lef: $(BACKEND_BUILD)/13_final.odb $(BACKEND_BUILD)/13_final.gds $(BACKEND_BUILD)/stamps/views.sum
	@mkdir -p $(BACKEND_VIEWS) $(BACKEND_BUILD)/logs
	@for corner in slow fast typical; do \
	  echo "backend: views at the $$corner corner, log in $(BACKEND_BUILD)/logs/views_$$corner.log"; \
	  (cd $(BACKEND_ROOT) && DPFE_VIEW_CORNER=$$corner $(BACKEND_ENV) $(BACKEND_OPENROAD) flow/views.tcl) \
	    > $(BACKEND_BUILD)/logs/views_$$corner.log 2>&1 \
	    || { tail -30 $(BACKEND_BUILD)/logs/views_$$corner.log; echo "backend: views failed"; exit 1; }; \
	  grep '^flow:' $(BACKEND_BUILD)/logs/views_$$corner.log; \
	done
	@cp $(BACKEND_BUILD)/13_final.v $(BACKEND_VIEWS)/dpfe.v
	@cp $(BACKEND_BUILD)/13_final.spef $(BACKEND_VIEWS)/dpfe.spef
	@cp $(BACKEND_BUILD)/13_final.gds $(BACKEND_VIEWS)/dpfe.gds
	@ls $(BACKEND_VIEWS)

# The files that the sign-off configuration names
signoff-inputs: $(BACKEND_BUILD)/13_final.odb $(BACKEND_BUILD)/13_final.gds
	@for file in $(BACKEND_BUILD)/1_synth.v $(BACKEND_BUILD)/13_final.odb $(BACKEND_BUILD)/13_final.gds; do \
	  test -s $$file || { echo "signoff-inputs: $$file is missing"; exit 1; }; \
	  echo "signoff-inputs: $$file"; \
	done

# Clock tree and threshold voltage targets on a database, the final one by default
BACKEND_CHECK_DB ?= $(BACKEND_BUILD)/13_final.odb
check-clocks:
	@cd $(BACKEND_ROOT) && DPFE_VARS=$(BACKEND_VARS) DPFE_CHECK_DB=$(BACKEND_CHECK_DB) \
	  openroad -threads 4 -no_splash -exit scripts/check_clocks.tcl 2>&1 | grep '^check_clocks:'; \
	  exit $${PIPESTATUS[0]}

# A tree with six slow buffers planted in front of one leaf must fail the check
check-clocks-bad: $(BACKEND_BUILD)/9_cts.odb
	@mkdir -p $(BACKEND_ROOT)/build/backend/clock_check
	@cd $(BACKEND_ROOT) && CLOCK_ODB=$(BACKEND_BUILD)/9_cts.odb CLOCK_PLANTED=$(BACKEND_ROOT)/build/backend/clock_check/planted.odb \
	  openroad -no_splash -exit tests/cases/clock_check/plant_skew.tcl 2>&1 | grep '^plant:'
	@if $(MAKE) --no-print-directory check-clocks BACKEND_CHECK_DB=$(BACKEND_ROOT)/build/backend/clock_check/planted.odb; then \
	  echo "check-clocks: passed the planted skew, which it must fail"; exit 1; \
	fi
	@echo "check-clocks: rejects the planted skew, as it must"

check-vt:
	@cd $(BACKEND_ROOT) && DPFE_CHECK_DB=$(BACKEND_CHECK_DB) \
	  openroad -no_splash -exit scripts/check_vt.tcl 2>&1 | grep '^check_vt:'; \
	  exit $${PIPESTATUS[0]}

# A database with every other cell swapped to SLVT, flops included, must fail the check
check-vt-bad: $(BACKEND_BUILD)/9_cts.odb
	@mkdir -p $(BACKEND_ROOT)/build/backend/vt_check
	@cd $(BACKEND_ROOT) && VT_ODB=$(BACKEND_BUILD)/9_cts.odb VT_PLANTED=$(BACKEND_ROOT)/build/backend/vt_check/planted.odb \
	  openroad -no_splash -exit tests/cases/vt_check/plant_slvt.tcl 2>&1 | grep '^plant:'
	@if $(MAKE) --no-print-directory check-vt BACKEND_CHECK_DB=$(BACKEND_ROOT)/build/backend/vt_check/planted.odb; then \
	  echo "check-vt: passed the planted SLVT cells, which it must fail"; exit 1; \
	fi
	@echo "check-vt: rejects the planted SLVT cells, as it must"

# Four-state reset simulation of the RTL, and a run without reset that must fail
BACKEND_XRESET := $(BACKEND_ROOT)/build/backend/xreset
xreset:
	@cd $(BACKEND_ROOT) && FLOW_HOME=$(BACKEND_FLOW_HOME) scripts/xreset/run.sh $(BACKEND_XRESET)/run

xreset-bad:
	@if cd $(BACKEND_ROOT) && FLOW_HOME=$(BACKEND_FLOW_HOME) scripts/xreset/run.sh $(BACKEND_XRESET)/bad +skip_reset > /dev/null 2>&1; then \
	  echo "xreset: passed a run without reset, which it must fail"; exit 1; \
	fi
	@grep -E '^xreset: [0-9]+ unknown|^XRESET' $(BACKEND_XRESET)/bad/simulate.log
	@echo "xreset: rejects a run without reset, as it must"

# The project's own checks on the final database and netlist
.PHONY: rules-check-final rules-check-planted-final scan-shift-final scan-shift-bad-final check-floorplan-final
rules-check-final: $(BACKEND_BUILD)/13_final.odb
	$(MAKE) --no-print-directory rules-check ODB=$<

rules-check-planted-final: $(BACKEND_BUILD)/13_final.odb
	$(MAKE) --no-print-directory rules-check-planted ODB=$<

scan-shift-final: $(BACKEND_BUILD)/13_final.odb
	$(MAKE) --no-print-directory scan-shift NETLIST=$(BACKEND_BUILD)/13_final.v CHAINS=$(BACKEND_BUILD)/scan_chains_tree.txt

scan-shift-bad-final: $(BACKEND_BUILD)/13_final.odb
	$(MAKE) --no-print-directory scan-shift-bad NETLIST=$(BACKEND_BUILD)/13_final.v CHAINS=$(BACKEND_BUILD)/scan_chains_tree.txt

# Floorplan and scan targets on the final database, against the chains stitched by clock leaf
check-floorplan-final: $(BACKEND_BUILD)/13_final.odb
	@cd $(BACKEND_ROOT) && DPFE_CHECK_DB=$< DPFE_CHECK_SETTINGS=$(BACKEND_ROOT)/flow/config.mk \
	  DPFE_CHECK_CHAINS=$(BACKEND_BUILD)/scan_chains_tree.txt \
	  openroad -threads 4 -no_splash -exit scripts/check_floorplan.tcl

# Supply feed points for signoff, written once from the frozen layout and compared at each sign-off
.PHONY: power-sources power-sources-check power-sources-check-bad
power-sources: $(BACKEND_BUILD)/13_final.odb
	@cd $(BACKEND_ROOT) && DPFE_POWER_DB=$< DPFE_POWER_OUT=signoff/dpfe.power.toml \
	  openroad -no_splash -exit scripts/power_sources.tcl 2>&1 | grep '^power_sources:'

POWER_SOURCES ?= $(BACKEND_ROOT)/signoff/dpfe.power.toml
power-sources-check: $(BACKEND_BUILD)/13_final.odb
	@mkdir -p $(BACKEND_BUILD)/power
	@cd $(BACKEND_ROOT) && DPFE_POWER_DB=$< DPFE_POWER_OUT=$(BACKEND_BUILD)/power/dpfe.power.toml \
	  openroad -no_splash -exit scripts/power_sources.tcl 2>&1 | grep '^power_sources:'
	@diff $(POWER_SOURCES) $(BACKEND_BUILD)/power/dpfe.power.toml \
	  || { echo "power-sources-check: $(POWER_SOURCES) does not match the final layout"; exit 1; }
	@echo "power-sources-check: the feed points match the final layout"

# A feed point moved off its strap must fail the comparison
power-sources-check-bad: $(BACKEND_BUILD)/13_final.odb
	@mkdir -p $(BACKEND_BUILD)/power
	@sed -E '0,/\["M9", [0-9.]+,/s//["M9", 0.000,/' $(BACKEND_ROOT)/signoff/dpfe.power.toml > $(BACKEND_BUILD)/power/moved.toml
	@if $(MAKE) --no-print-directory power-sources-check POWER_SOURCES=$(BACKEND_BUILD)/power/moved.toml > /dev/null 2>&1; then \
	  echo "power-sources-check: passed moved feed points, which it must fail"; exit 1; \
	fi
	@echo "power-sources-check: rejects moved feed points, as it must"

# Layout picture for the README from the final GDS, with the RAM outlines from their LEFs
.PHONY: picture
picture: $(BACKEND_BUILD)/13_final.gds
	python3 scripts/layout_picture.py $< runs/layout.png 900 \
	  $(BACKEND_PLATFORM)/lef/fakeram_256x128.lef $(BACKEND_PLATFORM)/lef/fakeram_256x64.lef \
	  $(BACKEND_PLATFORM)/lef/fakeram7_256x256.lef
