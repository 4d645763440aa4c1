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

# parasitics: the top's own layer RC, fitted to its extraction (runs/top-correlation.rst)
export LAYER_PARASITICS_FILE = $(TOP_FLOW)/parasitics.tcl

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
# scan: the common stitching, then each chain ends beside its scan_out pin (scan_ends.tcl)
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/scan_chains.tcl

# repair: the flow's repair_design has no wire length limit and left repeaters about 390 um
# apart on the top, so long wires are split after placement and again after global route,
# with margins for the spread between estimate and extraction on single nets (about 30%)
export PRE_RESIZE_TCL = $(TOP_FLOW)/long_nets.tcl
export LONG_NET_MAX_UM = 150
export SLEW_MARGIN = 20
export CAP_MARGIN = 10
# held low by case analysis in the flow, and buffered all the same (long_nets.tcl)
export LONG_NET_FREE_PORTS = test_mode

# clock tree
# Our own trunk from the core_clk port feeds the partition clock gates through a hub and a
# branch buffer for each column of gates, and a spine of its own along the hub's line feeds
# a tap for each tile of the top's own gates and ungated registers (pre_cts.tcl). The
# builder then grows a small tree under each tap and each gated net only. Its own tree from
# the port, with its delay buffers, had spread the top's registers over 136 ps (top-route-2).
# Afterwards every gate and leaf is padded to one goal, and each partition's pin is padded
# to meet ours within its 290 ps (post_cts.tcl).
export PRE_CTS_TCL = $(TOP_FLOW)/pre_cts.tcl
export POST_CTS_TCL = $(TOP_FLOW)/post_cts.tcl
export CTS_GATE_CELL = ICGx4_ASAP7_75t_L
# The tree's root nets go without the double-spacing rule: in the central crossing, global
# route spent 45 minutes dropping that rule one net at a time and still had overflow.
export CTS_ARGS = -root_buf BUFx24_ASAP7_75t_L -buf_list BUFx24_ASAP7_75t_L -sink_clustering_enable \
  -sink_clustering_size 32 -sink_clustering_max_diameter 50 -repair_clock_nets -apply_ndr none \
  -no_insertion_delay
export CTS_TRUNK_BUFFER = BUFx24_ASAP7_75t_L
export CTS_DELAY_BUFFER = BUFx4_ASAP7_75t_L
export CTS_TAP_TILE_UM = 60
export CTS_FEED_STEP_UM = 70
export CTS_LEAF_SPARE_PERCENT = 10
export CTS_GOAL_MAX_PS = 550
export CTS_BALANCE_TOLERANCE_PS = 5
export CTS_DELAY_STEP_PS = 26
# Units within this much of the goal are left as they are: at 25 ps the top's registers
# spread from 487 to 564 ps (top-route-3).
export CTS_LEAF_TOLERANCE_PS = 12
export CTS_TAP_BUFFER_PS = 25
export CTS_TAP_WIRE_PS_PER_UM = 0.35
export CTS_TAP_TRIALS = 3
# The top's insertion to a partition's clock pin is at most 300 ps. Routed, the pins came 9 to
# 31 ps earlier than the tree step estimated them (top-route-3: lanes 0 to 3 and the parser
# 284.6, 273.7, 283.8, 272.9 and 276.2 ps estimated, 258.5, 263.9, 258.8, 263.7 and
# 245.0 ps at SS in the flat check): by 25 to 31 ps at the west column's gates and 9 to 10 ps
# at the east column's. A delay cell there takes about 27 ps, and lanes 0 and 2, held at
# 284.6 ps by a ceiling of 305 ps, would route about 30 ps before lanes 1 and 3, so the
# estimate may reach 312 ps; lanes 1 and 3 stand at 299 ps estimated after their third cell.
export CTS_PIN_MAX_PS = 312
export REPAIR_MAX_BUFFER_PERCENT = 35

# global route: timing-critical nets take the low-resistance upper layers, since no
# per-net layer range exists, and the long wires are split again on the router's wires
export ENABLE_RESISTANCE_AWARE = 1
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -critical_nets_percentage 10 -verbose
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/long_nets.tcl

# finishing: post_cts.tcl names each delay cell and its output net alike, which a Verilog
# netlist cannot hold, so the nets are renamed before the final netlist is written
export PRE_FINAL_REPORT_TCL = $(COMMON)/unique_names.tcl

# hand-off views: the chip's timing views of the top, each corner in a session of its own,
# with the partitions' own view of that corner
export VIEWS_SDC = $(GTPU_ROOT)/constraints/gtpu_top_views.sdc
ifeq ($(CORNERS),typ)
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(PARSER_VIEWS)/gtpu_parser_typ.lib $(LANE_VIEWS)/gtpu_lane_typ.lib
endif
