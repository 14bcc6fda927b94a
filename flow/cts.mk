# Angelfish-CROP clock tree

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Corners
# Repair at SS and FF together, each with the macros' only view.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Tree
# BUFx12 over wires estimated as M5 keeps the insertion near 250 ps.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = $(CROP_FLOW)/cts_pre.tcl
export POST_CTS_TCL = $(CROP_FLOW)/cts_post.tcl

# Timing repair
# The stock repair runs before the port budgets follow the tree, so it is
# skipped and run in the hook after the constraints are read again.
export SKIP_CTS_REPAIR_TIMING = 1
export CROP_SDC = $(CROP_ROOT)/constraints/crop_flow.sdc
export SETUP_SLACK_MARGIN = 5
export HOLD_SLACK_MARGIN = 5

# Reports
# The stock metrics take minutes a stage with two corners, and the hooks
# write their own timing reports.
export SKIP_REPORT_METRICS = 1
