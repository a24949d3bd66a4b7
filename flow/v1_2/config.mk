# ==============================================================================
# config.mk
# ORFS settings of release 1.2, the low-power layout
# ==============================================================================

# Release 1.2 lays out the release 1.1 function again, from the release 1.1
# sources with the clock-gating patch. It takes every setting of release 1.0
# and changes those below.
include $(dir $(lastword $(MAKEFILE_LIST)))../config.mk

RELEASE_DIR := $(PROJECT_DIR)/flow/v1_2
RELEASE_SRC ?= $(PROJECT_DIR)/build/v1_2/src

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

export VERILOG_FILES = $(sort $(wildcard $(RELEASE_SRC)/rtl/*.sv))
export APD_FLOORPLAN = $(RELEASE_DIR)/floorplan.py

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# After global placement the chains are stitched, the clock gates that the
# port feeds are moved to the clock hub, and the spare cells are added.
export POST_GLOBAL_PLACE_TCL = $(RELEASE_DIR)/hooks/global_place.tcl
export POST_DETAIL_PLACE_TCL = $(RELEASE_DIR)/hooks/place_check.tcl

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

export PRE_CTS_TCL  = $(RELEASE_DIR)/hooks/pre_cts.tcl
export POST_CTS_TCL = $(RELEASE_DIR)/hooks/post_cts.tcl

# Leaves of sg13g2_buf_4 take up to eight sinks within 100 um, and the tree
# gets no dummy loads.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
                  -sink_clustering_size 8 -sink_clustering_max_diameter 100 \
                  -distance_between_buffers 150 -dont_use_dummy_load \
                  -root_buf sg13g2_buf_4 -sink_clustering_buffer sg13g2_buf_4 \
                  -buf_list {sg13g2_buf_4 sg13g2_buf_8}

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# After the route repair of release 1.0, every SRAM input and every gate that
# an SRAM output drives gets an antenna diode.
export POST_GLOBAL_ROUTE_TCL = $(RELEASE_DIR)/hooks/route_repair.tcl
