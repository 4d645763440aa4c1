# Ammonite-GTPU build
#
# Every hardened level runs OpenROAD-flow-scripts from its own settings in flow/LEVEL/config.mk
# and builds into build/gtpu_LEVEL. A level is declared in its fragment flow/LEVEL/*.mk with
# $(eval $(call orfs_level,LEVEL)), which gives it a target for each ORFS stage, reports,
# checks and hand-off views ('make help' lists them).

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

# orfs_stages: runs ORFS for level $(1) up to stage $(2), from the first stage whose inputs
# changed. ORFS decides by file dates, which a fresh checkout makes new, so flow/common/stages.py
# keeps a hash of each stage's inputs in WORK/stamps, touches the results of the stages that
# are unchanged and ages those of the first changed one before ORFS is called.
define orfs_stages
	mkdir -p $($(1)_WORK)/stamps
	$($(1)_ORFS) vars > $($(1)_WORK)/stamps/vars.log
	$($(1)_STAMPS) prepare $(2)
	for stage in $$(cat $($(1)_WORK)/stamps/todo); do \
	  $($(1)_ORFS) $$stage && $($(1)_STAMPS) record $$stage || exit 1; \
	done
endef

# orfs_level: short name of a level, whose design is gtpu_NAME
define orfs_level
LEVELS += $(1)
$(1)_DESIGN := gtpu_$(1)
$(1)_WORK ?= build/gtpu_$(1)
$(1)_CONFIG ?= $(ROOT)/flow/$(1)/config.mk
$(1)_NUM_CORES ?= $$(NUM_CORES)
$(1)_HOME = $$(abspath $$($(1)_WORK))
$(1)_RESULTS = $$($(1)_HOME)/results/asap7/gtpu_$(1)/base
$(1)_REPORTS = $$($(1)_HOME)/reports/asap7/gtpu_$(1)/base
$(1)_LOGS = $$($(1)_HOME)/logs/asap7/gtpu_$(1)/base
$(1)_VIEWS = $$($(1)_HOME)/views
$(1)_ORFS = $$(MAKE) --no-print-directory -C $(ROOT) -f $$(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$$($(1)_CONFIG) WORK_HOME=$$($(1)_HOME) FLOW_VARIANT=base \
	NUM_CORES=$$($(1)_NUM_CORES) DONT_USE_CELLS='$$(DONT_USE_CELLS)' $$($(1)_ORFS_ARGS)
$(1)_STAMPS = python3 $(ROOT)/flow/common/stages.py --root $(ROOT) --work $$($(1)_HOME) \
	--results $$($(1)_RESULTS) --logs $$($(1)_LOGS) \
	--vars $$($(1)_HOME)/objects/asap7/gtpu_$(1)/base/vars.sh

.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-cts $(1)-grt $(1)-route $(1)-finish
$(1)-synth $(1)-floorplan $(1)-place $(1)-cts $(1)-grt $(1)-route $(1)-finish:
	$$(call orfs_stages,$(1),$$(patsubst $(1)-%,%,$$@))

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

# routed timing of each mode at each corner, one corner a session, the tree's figures and a
# picture
.PHONY: $(1)-final-report
$(1)-final-report: $(1)-finish
	for mode in func shift; do for corner in slow fast; do \
	  $$($(1)_ORFS) run RUN_SCRIPT=$(ROOT)/flow/common/report_final.tcl \
	    RUN_LOG_NAME_STEM=6_9_report_$$$${mode}_$$$$corner REPORT_MODE=$$$$mode CORNERS=$$$$corner \
	    OR_ARGS=-gui QT_QPA_PLATFORM=offscreen || exit 1; \
	done; done

# Hand-off views in WORK/views: GDS, netlist, SPEF, the constraints of each mode, the
# abstract, and a Liberty model of each corner. Every corner is written in a session of its
# own, since with several loaded the fast model gets the slow clock-to-output.
.PHONY: $(1)-views $(1)-gds $(1)-lef $(1)-liberty $(1)-netlist $(1)-spef $(1)-sdc
$(1)-views: $(1)-gds $(1)-lef $(1)-liberty $(1)-netlist $(1)-spef $(1)-sdc
$(1)-gds: $(1)-finish
	mkdir -p $$($(1)_VIEWS)
	cp $$($(1)_RESULTS)/6_final.gds $$($(1)_VIEWS)/gtpu_$(1).gds
$(1)-netlist: $(1)-finish
	mkdir -p $$($(1)_VIEWS)
	cp $$($(1)_RESULTS)/6_final.v $$($(1)_VIEWS)/gtpu_$(1).v
$(1)-spef: $(1)-finish
	mkdir -p $$($(1)_VIEWS)
	cp $$($(1)_RESULTS)/6_final.spef $$($(1)_VIEWS)/gtpu_$(1).spef
$(1)-sdc:
	mkdir -p $$($(1)_VIEWS)
	cp $(ROOT)/constraints/gtpu_$(1)_*.sdc $$($(1)_VIEWS)/
$(1)-lef $(1)-liberty &: $(1)-finish
	mkdir -p $$($(1)_VIEWS)
	for corner in slow typ fast; do \
	  $$($(1)_ORFS) run RUN_SCRIPT=$(ROOT)/flow/common/views.tcl RUN_LOG_NAME_STEM=7_views_$$$$corner \
	    CORNERS=$$$$corner VIEWS_DIR=$$($(1)_VIEWS) || exit 1; \
	done

.PHONY: $(1)-clean
$(1)-clean:
	rm -rf $$($(1)_WORK)
endef

include $(filter-out %/config.mk,$(sort $(wildcard flow/*/*.mk)))
include eco/eco.mk
-include checks/checks.mk

# lane through global placement, with its floorplan check; fails on unconstrained endpoints,
# unmatched constraints, illegal macros and unconnected supplies
.PHONY: ci-lane-place
ci-lane-place: lane-place
	$(lane_ORFS) run RUN_SCRIPT=$(ROOT)/flow/checks/placed_gate.tcl RUN_LOG_NAME_STEM=3_9_gate_func \
	  GATE_SDC=constraints/gtpu_lane_func.sdc GATE_SETUP=1
	$(lane_ORFS) run RUN_SCRIPT=$(ROOT)/flow/checks/placed_gate.tcl RUN_LOG_NAME_STEM=3_9_gate_shift \
	  GATE_SDC=constraints/gtpu_lane_shift.sdc GATE_SETUP=0
	$(lane_ORFS) run RUN_SCRIPT=$(ROOT)/flow/checks/floorplan_check.tcl RUN_LOG_NAME_STEM=3_9_floorplan_check

CI_TARGETS += ci-lane-place

.PHONY: ci
ci: $(CI_TARGETS)

# Every level from a clean checkout to GDS and its views, then the sign-off command on each
# level and the project's own checks. It takes hours and runs outside CI. Every step runs
# even after a failure, and the target fails at the end if any did.
SIGNOFF_LEVELS ?= lane parser top
.PHONY: signoff
signoff:
	failed=""; \
	for level in lane parser; do \
	  $(MAKE) --no-print-directory $$level-views || failed="$$failed $$level-views"; \
	done; \
	$(MAKE) --no-print-directory top-finish \
	  top_ORFS_ARGS="LANE_VIEWS=$(lane_VIEWS) PARSER_VIEWS=$(parser_VIEWS)" || failed="$$failed top-finish"; \
	$(MAKE) --no-print-directory top-close1 || failed="$$failed top-close1"; \
	for level in $(SIGNOFF_LEVELS); do \
	  signoff run signoff/gtpu_$$level.toml --out build/signoff-$$level || failed="$$failed signoff-$$level"; \
	done; \
	for check in $(CHECK_TARGETS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [[ -n $$failed ]]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every level and check passed"

# Hand-off under build/handoff: for the base database (A0, 0.96 GHz) and the ECO's (B0,
# 1.0 GHz, its last round), every level's GDS, abstract LEF, Liberty at slow, typical and
# fast, Verilog netlist and SDC of each mode, with the SPEF of each corner from that level's
# sign-off extraction (build/signoff-LEVEL for A0, build/signoff-LEVEL-eco for B0). A level
# whose views or sign-off extraction are missing fails the target.
HANDOFF_LEVELS := lane parser top
ECO_LAST_ROUND ?= 1
define handoff_copy
	rm -rf build/handoff/$(1)
	for level in $(HANDOFF_LEVELS); do \
	  out=build/handoff/$(1)/gtpu_$$level; mkdir -p $$out; \
	  cp build/gtpu_$$level/$(2)/* $$out/ || exit 1; \
	  for corner in SS TT FF; do \
	    spef=build/signoff-$$level$(3)/parasitics/$$corner.spef; \
	    if [ ! -f $$spef ]; then echo "handoff: $$spef missing (sign-off of gtpu_$$level)"; exit 1; fi; \
	    cp $$spef $$out/gtpu_$${level}_$$corner.spef || exit 1; \
	  done; \
	done
endef
.PHONY: handoff handoff-A0 handoff-B0
handoff: handoff-A0 handoff-B0
handoff-A0: $(addsuffix -views,$(HANDOFF_LEVELS))
	$(call handoff_copy,A0,views,)
handoff-B0: $(addsuffix -eco$(ECO_LAST_ROUND)-views,$(HANDOFF_LEVELS))
	$(call handoff_copy,B0,views-eco$(ECO_LAST_ROUND),-eco)

.PHONY: help
help:
	@echo "levels: $(LEVELS)"
	@echo "targets per level: LEVEL-synth LEVEL-floorplan LEVEL-place LEVEL-cts LEVEL-grt LEVEL-route LEVEL-finish"
	@echo "                   LEVEL-timing LEVEL-check LEVEL-picture LEVEL-ir-sources LEVEL-final-report"
	@echo "                   LEVEL-views (LEVEL-gds LEVEL-lef LEVEL-liberty LEVEL-netlist LEVEL-spef LEVEL-sdc)"
	@echo "                   LEVEL-clean"
	@echo "ci: $(CI_TARGETS)"
	@echo "signoff: every level to GDS, the sign-off command and the own checks"
	@echo "handoff: views of every level for the base (A0) and the ECO (B0) in build/handoff"
