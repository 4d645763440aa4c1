# ORFS settings shared by the partitions, by stage of the flow
export PLATFORM = asap7
ifndef GTPU_ROOT
GTPU_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
endif
export GTPU_ROOT
COMMON = $(GTPU_ROOT)/flow/common
MACRO_LEF = $(PLATFORM_DIR)/lef
MACRO_LIB = $(PLATFORM_DIR)/lib/NLDM

# synthesis
# The stock adder map and an RVT-first mapping were far too slow at this size, so adders go
# through ABC's delay script with all three Vt, and LVT (named first) gives flops and clock cells.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(COMMON)/synth.tcl
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE :=
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = 1041.7

# timing views: slow for setup, both for hold, SRAMs typical-only in both
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# The typical corner is read only when the views are written (CORNERS=typ), so that it stays
# out of the stages' inputs.
ifeq ($(CORNERS),typ)
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
endif
export LAYER_PARASITICS_FILE = $(COMMON)/parasitics.tcl
export SKIP_REPORT_METRICS = 1

# floorplan
export PRE_FLOORPLAN_TCL = $(COMMON)/outline.tcl
export POST_FLOORPLAN_TCL = $(COMMON)/scan.tcl
export PDN_TCL = $(COMMON)/pdn.tcl
export CORE_MARGIN_UM = 2.16
export MAX_ROUTING_LAYER = M6
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16

# placement
# Chains are stitched after global placement, so that repair and legalization take in the new
# wires and lockup latches.
export PRE_IO_PLACEMENT_TCL = $(GTPU_ROOT)/flow/$(LEVEL)/pins.tcl
export POST_GLOBAL_PLACE_TCL = $(COMMON)/scan_chains.tcl
export POST_DETAIL_PLACE_TCL = $(COMMON)/post_place.tcl
export SCAN_LOCKUP_CELL = DLLx1_ASAP7_75t_L
export SCAN_BUFFER_CELL = BUFx4_ASAP7_75t_L
export SCAN_SYNC_FIRST_STAGE = *u_sync.stage1*

# clock tree: port budgets follow the built tree, so the SDC is read again before repair
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(COMMON)/pre_cts.tcl
export POST_CTS_TCL = $(COMMON)/post_cts.tcl
export CTS_SRAM_MASTERS = fakeram* fakeregfile*
export CTS_SRAM_BUFFER = BUFx24_ASAP7_75t_L
export CTS_SRAM_BUFFER_PS = 40
export CTS_SRAM_ADVANCE_PS = 10
export CTS_SRAM_TRIALS = 4
export GTPU_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 15

# finishing
export GDS_ALLOW_EMPTY = fake.*
