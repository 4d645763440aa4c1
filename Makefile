# Ammonite-GTPU build
#
# Every hardened level runs OpenROAD-flow-scripts from its own settings in flow/LEVEL/config.mk
# and builds into build/gtpu_LEVEL. A level is declared in its fragment flow/LEVEL/*.mk with
# $(eval $(call orfs_level,LEVEL)), which gives it the targets LEVEL-synth, LEVEL-floorplan,
# LEVEL-place, LEVEL-cts, LEVEL-route, LEVEL-finish, LEVEL-timing, LEVEL-check, LEVEL-picture,
# LEVEL-ir-sources and LEVEL-clean.

SHELL := /usr/bin/env bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help

ROOT := $(abspath $(dir $(firstword $(MAKEFILE_LIST))))
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
OPENROAD ?= openroad
export GTPU_ROOT := $(ROOT)
export FLOW_HOME

# Yosys maps every plain flop to DFFHQx4, which has no scan twin, and the platform's config
# overwrites DONT_USE_CELLS, so the whole list goes on ORFS's command line.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

LEVELS :=
CI_TARGETS :=

# orfs_level: short name of a level, whose design is gtpu_NAME
define orfs_level
LEVELS += $(1)
$(1)_DESIGN := gtpu_$(1)
$(1)_WORK ?= build/gtpu_$(1)
$(1)_CONFIG ?= $(ROOT)/flow/$(1)/config.mk
$(1)_RESULTS = $$(abspath $$($(1)_WORK))/results/asap7/gtpu_$(1)/base
$(1)_REPORTS = $$(abspath $$($(1)_WORK))/reports/asap7/gtpu_$(1)/base
$(1)_ORFS = $$(MAKE) --no-print-directory -C $(ROOT) -f $$(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$$($(1)_CONFIG) WORK_HOME=$$(abspath $$($(1)_WORK)) FLOW_VARIANT=base \
	NUM_CORES=$$(NUM_CORES) DONT_USE_CELLS='$$(DONT_USE_CELLS)' $$($(1)_ORFS_ARGS)

.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-cts $(1)-route $(1)-finish
$(1)-synth:
	$$($(1)_ORFS) synth
$(1)-floorplan:
	$$($(1)_ORFS) floorplan
$(1)-place:
	$$($(1)_ORFS) place
$(1)-cts:
	$$($(1)_ORFS) cts
$(1)-route:
	$$($(1)_ORFS) route
$(1)-finish:
	$$($(1)_ORFS) finish

# placed timing at both corners, worst paths and congestion estimate
.PHONY: $(1)-timing
$(1)-timing: $(1)-place
	$$($(1)_ORFS) run RUN_SCRIPT=$(ROOT)/flow/common/report_placed.tcl RUN_LOG_NAME_STEM=3_9_placed_timing

# floorplan and scan targets on the placed database
.PHONY: $(1)-check
$(1)-check: $(1)-place
	$$($(1)_ORFS) run RUN_SCRIPT=$(ROOT)/flow/checks/floorplan_check.tcl RUN_LOG_NAME_STEM=3_9_floorplan_check

# IR-drop feed points where the top's M7 straps cross, for the sign-off configuration
.PHONY: $(1)-ir-sources
$(1)-ir-sources: $(1)-place
	$$($(1)_ORFS) run RUN_SCRIPT=$(ROOT)/flow/common/ir_sources.tcl RUN_LOG_NAME_STEM=3_9_ir_sources

.PHONY: $(1)-picture
$(1)-picture: $(1)-place
	$$($(1)_ORFS) run RUN_SCRIPT=$(ROOT)/flow/common/picture.tcl RUN_LOG_NAME_STEM=3_9_picture \
		OR_ARGS=-gui QT_QPA_PLATFORM=offscreen

.PHONY: $(1)-clean
$(1)-clean:
	rm -rf $$($(1)_WORK)
endef

include $(filter-out %/config.mk,$(sort $(wildcard flow/*/*.mk)))
-include checks/checks.mk

# lane through global placement, with its floorplan check; fails on unconstrained endpoints,
# unmatched constraints, illegal macros and unconnected supplies
.PHONY: ci-lane-place
ci-lane-place:
	$(lane_ORFS) place
	$(lane_ORFS) run RUN_SCRIPT=$(ROOT)/flow/checks/placed_gate.tcl RUN_LOG_NAME_STEM=3_9_gate_func \
	  GATE_SDC=constraints/gtpu_lane_func.sdc GATE_SETUP=1
	$(lane_ORFS) run RUN_SCRIPT=$(ROOT)/flow/checks/placed_gate.tcl RUN_LOG_NAME_STEM=3_9_gate_shift \
	  GATE_SDC=constraints/gtpu_lane_shift.sdc GATE_SETUP=0
	$(lane_ORFS) run RUN_SCRIPT=$(ROOT)/flow/checks/floorplan_check.tcl RUN_LOG_NAME_STEM=3_9_floorplan_check

CI_TARGETS += ci-lane-place

.PHONY: ci
ci: $(CI_TARGETS)

.PHONY: help
help:
	@echo "levels: $(LEVELS)"
	@echo "targets per level: LEVEL-synth LEVEL-floorplan LEVEL-place LEVEL-cts LEVEL-route LEVEL-finish"
	@echo "                   LEVEL-timing LEVEL-check LEVEL-picture LEVEL-ir-sources LEVEL-clean"
	@echo "ci: $(CI_TARGETS)"
