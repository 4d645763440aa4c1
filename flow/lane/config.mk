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
# Leaf clusters hold up to 20 registers within 30 um. Clusters of 48 within 80 um left routed
# leaves at 114 ps of slew, and 24 within 40 um at 59 ps (60 allowed at TT). Clock gates are
# grouped by twelve, each driving its branch's first buffer. The lane's own hook cuts the tree
# to a root and a leaf level on each side of the gates before the common post-tree steps. Even
# so an LVT BUFx24 stage takes 35 to 65 ps at SS here, which left the release queue 254 ps
# behind the clock pin at placement, so the tree's buffers and gates are SLVT (about 440 of
# 21,300 cells).
export CTS_GATE_CELL = ICGx4_ASAP7_75t_SL
export CTS_SRAM_BUFFER = BUFx24_ASAP7_75t_SL
export CTS_ARGS = -root_buf BUFx24_ASAP7_75t_SL -buf_list BUFx24_ASAP7_75t_SL -sink_clustering_enable \
  -sink_clustering_size 20 -sink_clustering_max_diameter 30 -macro_clustering_size 12 \
  -macro_clustering_max_diameter 100 -repair_clock_nets -apply_ndr root_only
export POST_CTS_TCL = $(GTPU_ROOT)/flow/lane/clock_tree.tcl
# The whole tree stands about 35 ps later behind delay buffers at the clock port, to meet the
# top's registers in the flat hierarchy (clock_tree.tcl, root delay).
export CTS_ROOT_DELAY_PS = 35
export CTS_ROOT_DELAY_CELL = BUFx12_ASAP7_75t_SL

# hand-off views
export VIEWS_SDC = $(GTPU_ROOT)/constraints/gtpu_lane_views.sdc

# finishing: clock_tree.tcl names each SRAM delay cell and its output net alike, which a
# Verilog netlist cannot hold, so the nets are renamed before the final netlist is written
export PRE_FINAL_REPORT_TCL = $(COMMON)/unique_names.tcl
