# Angelfish-CROP on ASAP7

export CROP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export CROP_FLOW = $(CROP_ROOT)/flow

export DESIGN_NAME = crop
export DESIGN_NICKNAME = crop
export PLATFORM = asap7

# Macro list from the installed kit, without withdrawn shapes
CROP_MACRO_LIST ?= $(WORK_HOME)/macros.mk
include $(CROP_MACRO_LIST)

# Libraries
# LVT comes first, so flops and clock buffers are LVT. SLVT is kept out of
# synthesis on make's command line and enters only by repair.
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT RVT

# Synthesis
CROP_RTL_DIR ?= $(CROP_ROOT)/rtl
export VERILOG_FILES = $(wildcard $(CROP_RTL_DIR)/*_pkg.sv) \
  $(filter-out %_pkg.sv,$(sort $(wildcard $(CROP_RTL_DIR)/*.sv)))
export SDC_FILE = $(CROP_ROOT)/constraints/crop_flow.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export ABC_CLOCK_PERIOD_IN_PS = 1111

# Map adders and multipliers through ABC for delay, because the kit's full
# adder map leaves the 8x8 multipliers too slow at the slow corner.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# Floorplan
# The outline was fixed at RTL freeze, where the synthesized cells, scan flops
# included, and the macros filled 52% of the core at 2:1.
export CROP_DIE_WIDTH = 231.660
export CROP_DIE_HEIGHT = 115.830
export CROP_CORE_MARGIN = 2.16
export PRE_FLOORPLAN_TCL = $(CROP_FLOW)/floorplan_size.tcl
export FOOTPRINT_TCL = $(CROP_FLOW)/pin_placement.tcl
export POST_FLOORPLAN_TCL = $(CROP_FLOW)/scan_swap.tcl

# Macros
# A pair's channel takes 278 macro pins, which rise on M3, M5 and M7. In 7 um
# those layers hold about 440 vertical tracks. The 5 um of rows between the
# 1 um halos hold about 2,900 BUFx2, and five hold buffers for each of the
# 148 macro inputs take a quarter of that.
export CROP_MACRO_CHANNEL = 7.0
export MACRO_PLACEMENT_TCL = $(CROP_FLOW)/macro_placement.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0

# Power grid
export PDN_TCL = $(CROP_FLOW)/pdn.tcl

# Placement
# Cells take about 45% of the core left free by the macro row, channels and
# halos. A target density of 0.50 spreads them over nearly all of it, so the
# load and flush logic stays under its pins in the south-east.
export PLACE_DENSITY = 0.50
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(CROP_FLOW)/global_place_post.tcl
export POST_DETAIL_PLACE_TCL = $(CROP_FLOW)/detail_place_post.tcl

# Parasitics
export LAYER_PARASITICS_FILE = $(CROP_FLOW)/parasitics.tcl

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
