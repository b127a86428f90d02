export PLATFORM = asap7
export DESIGN_NAME = svu_top
export DESIGN_NICKNAME = svu
export FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
export SVU_BUILD ?= $(abspath $(FLOW_DIR)/../build/svu)

# libraries
# LVT is named first, so the flow's own buffers, ties and taps come from it.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
# Repair and reports after the placement see the slow and the fast corner, each with the SRAM views.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# synthesis
export SYNTH_NETLIST_FILES = $(SVU_BUILD)/synth/svu_top.v
export SDC_FILE = $(SVU_BUILD)/flow.sdc

# floorplan
-include $(SVU_BUILD)/floorplan/outline.mk
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan_pre.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export IO_CONSTRAINTS = $(SVU_BUILD)/floorplan/pins.tcl
export MACRO_PLACEMENT_TCL = $(SVU_BUILD)/floorplan/macros.tcl
# The flow's macro placer, which here only reads the macros' places, keeps its halo free of cells. Its
# default of 10 um would close the 20 um bank channels to the bank logic.
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# Global placement weights nets by timing but keeps none of its repairs. Their buffers went in while the
# cells were still far from their places, and they ended as chains of up to 22 buffers (placement-rtl-7).
export GPL_KEEP_OVERFLOW = 0
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(SVU_BUILD)/floorplan/regions.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_enable_ideal.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place_post.tcl
export PRE_RESIZE_TCL = $(FLOW_DIR)/global_place_report.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/place_repair.tcl
export SCAN_CHAINS = 16
export SCAN_ASYNC_INPUTS = core_rst_n cfg_rst_n

# reports
export SKIP_REPORT_METRICS = 1

# clock tree, routing and the final layout
include $(FLOW_DIR)/route.mk
