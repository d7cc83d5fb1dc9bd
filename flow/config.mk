# DPFE flow settings

# Design
DPFE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export DESIGN_NAME = dpfe
export DESIGN_NICKNAME = dpfe
export PLATFORM = asap7
export PLATFORM_DIR ?= $(DPFE_ROOT)/build/platform/asap7
export VERILOG_FILES ?= $(DPFE_ROOT)/rtl/dpfe_pkg.sv \
  $(filter-out %/dpfe_pkg.sv,$(sort $(wildcard $(DPFE_ROOT)/rtl/*.sv)))
export SDC_FILE = $(DPFE_ROOT)/constraints/dpfe_func.sdc

# RAM macros
DPFE_RAMS = fakeram_256x128 fakeram_256x64 fakeram7_256x256
export ADDITIONAL_LEFS = $(foreach ram,$(DPFE_RAMS),$(PLATFORM_DIR)/lef/$(ram).lef)
export ADDITIONAL_LIBS = $(foreach ram,$(DPFE_RAMS),$(PLATFORM_DIR)/lib/NLDM/$(ram).lib)

# Synthesis
# LVT is named first, so flops, clock gates and tie cells are LVT and SLVT serves speed.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = 909
export ABC_AREA = 0
export SYNTH_ARGS = -noabc
# Register arrays are mapped to flip-flops one word per element, so their names follow the RTL
export SYNTH_CANONICALIZE_TCL = $(DPFE_ROOT)/flow/synth_names.tcl
# The stock full and half adder cells make slow ripple chains at this clock.
export ADDER_MAP_FILE =
# DFFHQx4 has no scan twin, so plain flops must map to DFFHQN. The platform sets
# this list after the design, so the override keeps this one.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# Floorplan
export DPFE_UTILIZATION = 0.52
export DPFE_ASPECT = 2.0
export DPFE_CORE_MARGIN = 1.08
# Frozen outline: 14,034.7 um2 of standard cells after scan replacement and
# 13,310.6 um2 of RAMs at 0.52, in whole rows and sites at 2:1
export DPFE_CORE_SIZE = 324.540 162.270
export DPFE_RAM_KEEPOUT = 2.16
# Each channel beside RAM pins keeps this much logic width, and the spare width is
# divided 2:3:3:4 between the grid and zone, the two phase pairs and the band pair.
export DPFE_CHANNEL_MIN = 10.8
export DPFE_CHANNEL_WEIGHTS = 2 3 3 4

# Taps
export DPFE_TAP_DISTANCE = 25

# Power grid
export DPFE_M5_WIDTH = 0.216
export DPFE_M5_PITCH = 5.376
# M8 stays below 1.805 um, where the single-cut stacks from M7 would break the two-cut rule.
export DPFE_M8_WIDTH = 1.6
export DPFE_M9_WIDTH = 2.0
export DPFE_M89_PITCH = 6.0
export DPFE_STACKS = 4

# Placement
export DPFE_PLACE_DENSITY = 0.60

# Routing layers for signals
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4
