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
# the partitions' layouts, merged into the top's GDS
export ADDITIONAL_GDS = $(PARSER_VIEWS)/gtpu_parser.gds $(LANE_VIEWS)/gtpu_lane.gds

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
export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW)/east_strip.tcl
export PRE_DETAIL_PLACE_TCL = $(TOP_FLOW)/east_strip_release.tcl

# clock tree
# Our own registers get the builder's tree, whose gates and ungated leaves are then balanced
# one by one. The partition clock gates and the reg_clk divider's gate are taken off the
# clock before it (pre_cts.tcl) and fed afterwards from a trunk of BUFx24, each branch
# padded so that its registers line up with ours (post_cts.tcl).
export PRE_CTS_TCL = $(TOP_FLOW)/pre_cts.tcl
export POST_CTS_TCL = $(TOP_FLOW)/post_cts.tcl
export CTS_GATE_CELL = ICGx4_ASAP7_75t_L
# The tree's root nets go without the double-spacing rule: in the central crossing, global
# route spent 45 minutes dropping that rule one net at a time and still had overflow.
# The builder's own delay buffers, which lined its gated and free branches up with the
# slowest, put 60 to 90 ps on every register and the partitions' pins at 332 to 341 ps;
# post_cts.tcl balances the branches itself, so none are inserted.
export CTS_ARGS = -root_buf BUFx24_ASAP7_75t_L -buf_list BUFx24_ASAP7_75t_L -sink_clustering_enable \
  -sink_clustering_size 24 -sink_clustering_max_diameter 40 -macro_clustering_size 12 \
  -macro_clustering_max_diameter 60 -repair_clock_nets -apply_ndr none -delay_buffer_derate 0
export CTS_TRUNK_BUFFER = BUFx24_ASAP7_75t_L
export CTS_DELAY_BUFFER = BUFx4_ASAP7_75t_L
export CTS_BALANCE_TOLERANCE_PS = 5
export CTS_LEAF_TOLERANCE_PS = 25
export CTS_TAP_BUFFER_PS = 25
export CTS_TAP_WIRE_PS_PER_UM = 0.35
export CTS_TAP_TRIALS = 3
# The top's insertion to a partition's clock pin is at most 300 ps; 10 ps are left for the
# difference between placed and routed clock wires.
export CTS_PIN_MAX_PS = 290

# finishing: post_cts.tcl names each delay cell and its output net alike, which a Verilog
# netlist cannot hold, so the nets are renamed before the final netlist is written
export PRE_FINAL_REPORT_TCL = $(COMMON)/unique_names.tcl
