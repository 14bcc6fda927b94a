# Angelfish-CROP final stage

include $(dir $(lastword $(MAKEFILE_LIST)))route.mk

export PRE_FINAL_REPORT_TCL = $(CROP_FLOW)/final_report_pre.tcl
export POST_FINAL_REPORT_TCL = $(CROP_FLOW)/final_report_post.tcl
