# ORFS settings of the parser
export DESIGN_NAME = gtpu_parser
LEVEL = parser
include $(dir $(lastword $(MAKEFILE_LIST)))../common/config.mk

# design
PARSER_RTL ?= $(sort $(wildcard $(GTPU_ROOT)/rtl/parser/*.sv))
export VERILOG_FILES = $(GTPU_ROOT)/rtl/gtpu_pkg.sv $(sort $(wildcard $(GTPU_ROOT)/rtl/common/*.sv)) $(PARSER_RTL)
export SDC_FILE = $(GTPU_ROOT)/constraints/gtpu_parser.sdc

# floorplan: square outline at 52% after scan and placement
export OUTLINE_UTILIZATION = 52
export OUTLINE_ASPECT = 1.0
export OUTLINE_GROWTH = 1.009

# placement
# The header ports' registers are placed in a band along the west edge (ingress.tcl), and the
# band is released before detailed placement (ingress_release.tcl).
export PLACE_DENSITY = 0.60
export PRE_GLOBAL_PLACE_TCL = $(GTPU_ROOT)/flow/parser/ingress.tcl
export PRE_DETAIL_PLACE_TCL = $(GTPU_ROOT)/flow/parser/ingress_release.tcl

# clock tree
# ICGx1_ASAP7_75t_R took 36 ps at SS and left a slow edge for the branch below it, which
# put the insertion over its 250 ps budget. ICGx4 in LVT takes 21 ps off every gated branch.
export CTS_GATE_CELL = ICGx4_ASAP7_75t_L
export POST_CTS_TCL = $(GTPU_ROOT)/flow/parser/post_cts.tcl

# The margin covers what sign-off sees beyond the flow's estimates. Between repair on global-route
# parasitics and extraction of the routed block the worst hold path lost 9.4 ps (a leaf of the
# tree came out slower), and a block timed flat in the top loses another 4 to 6 ps. The
# uncertainty (8 ps) and the 5% derates are already in the constraints.
export HOLD_SLACK_MARGIN = 15

# hand-off views
export VIEWS_SDC = $(GTPU_ROOT)/constraints/gtpu_parser_views.sdc
