# Angelfish-CROP routing

include $(dir $(lastword $(MAKEFILE_LIST)))cts.mk

# Global routing
export PRE_GLOBAL_ROUTE_TCL = $(CROP_FLOW)/global_route_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(CROP_FLOW)/global_route_post.tcl
