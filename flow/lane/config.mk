# ORFS settings of the session lane
export DESIGN_NAME = gtpu_lane
LEVEL = lane
include $(dir $(lastword $(MAKEFILE_LIST)))../common/config.mk

# design
LANE_RTL ?= $(sort $(wildcard $(GTPU_ROOT)/rtl/lane/*.sv))
export VERILOG_FILES = $(GTPU_ROOT)/rtl/gtpu_pkg.sv $(sort $(wildcard $(GTPU_ROOT)/rtl/common/*.sv)) $(LANE_RTL)
export SDC_FILE = $(GTPU_ROOT)/constraints/gtpu_lane.sdc
export ADDITIONAL_LEFS = $(MACRO_LEF)/fakeram_256x64.lef $(MACRO_LEF)/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(MACRO_LIB)/fakeram_256x64.lib $(MACRO_LIB)/fakeregfile_128x64.lib

# floorplan: 3:2 outline at 54% after scan and placement
export OUTLINE_UTILIZATION = 54
export OUTLINE_ASPECT = 1.5
export OUTLINE_GROWTH = 1.051
export MACRO_PLACEMENT_TCL = $(GTPU_ROOT)/flow/lane/macros.tcl
export LANE_CONTEXT_PATTERN = *context*

# placement
export PLACE_DENSITY = 0.60

# clock tree
# Every stage of the tree is a BUFx24 on M5. Leaf clusters hold up to 24 registers within
# 40 um, since clusters of 48 within 80 um left routed leaves at 114 ps of slew (60 allowed at
# TT). Clock gates are grouped by twelve and are ICGx4 in LVT, each driving its branch's first
# buffer.
export CTS_GATE_CELL = ICGx4_ASAP7_75t_L
export CTS_ARGS = -root_buf BUFx24_ASAP7_75t_L -buf_list BUFx24_ASAP7_75t_L -sink_clustering_enable \
  -sink_clustering_size 24 -sink_clustering_max_diameter 40 -macro_clustering_size 12 \
  -macro_clustering_max_diameter 100 -repair_clock_nets -apply_ndr root_only

# hand-off views
export VIEWS_SDC = $(GTPU_ROOT)/constraints/gtpu_lane_views.sdc
