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
export PLACE_DENSITY = 0.60
