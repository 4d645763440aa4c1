# ORFS settings of the top level, over the hardened parser and lanes
export DESIGN_NAME = gtpu_top
LEVEL = top
include $(dir $(lastword $(MAKEFILE_LIST)))../common/config.mk
TOP_FLOW = $(GTPU_ROOT)/flow/top

# design
TOP_RTL ?= $(sort $(wildcard $(GTPU_ROOT)/rtl/top/*.sv))
export VERILOG_FILES = $(GTPU_ROOT)/rtl/gtpu_pkg.sv $(sort $(wildcard $(GTPU_ROOT)/rtl/common/*.sv)) $(TOP_RTL)
export SDC_FILE = $(TOP_FLOW)/gtpu_top_flow.sdc

# partition abstracts, written one corner per session by the partitions' flows
PARSER_VIEWS ?= $(GTPU_ROOT)/build/gtpu_parser/views
LANE_VIEWS ?= $(GTPU_ROOT)/build/gtpu_lane/views
export ADDITIONAL_LEFS = $(PARSER_VIEWS)/gtpu_parser.lef $(LANE_VIEWS)/gtpu_lane.lef
export ADDITIONAL_LIBS = $(PARSER_VIEWS)/gtpu_parser_slow.lib $(LANE_VIEWS)/gtpu_lane_slow.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PARSER_VIEWS)/gtpu_parser_slow.lib $(LANE_VIEWS)/gtpu_lane_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PARSER_VIEWS)/gtpu_parser_fast.lib $(LANE_VIEWS)/gtpu_lane_fast.lib

# floorplan: outline from the partitions' sizes, partitions and pins placed by script
export PRE_FLOORPLAN_TCL = $(TOP_FLOW)/outline.tcl
export FOOTPRINT_TCL = $(TOP_FLOW)/floorplan.tcl
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export MAX_ROUTING_LAYER = M7
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# placement: pins are placed with the partitions, so the stock pin placer is skipped
export PRE_IO_PLACEMENT_TCL =
export PLACE_DENSITY = 0.55

# The partitions' views include their clock insertion; until the top's tree exists it is
# taken off at their clock pins, as the middle of each routed partition's range at SS (the
# parser 164 to 217 ps, the lane 151 to 270 ps).
export PARSER_INSERTION_PS ?= 190
export LANE_INSERTION_PS ?= 210
