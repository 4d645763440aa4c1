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

# Hand-off views in WORK/views: GDS, netlist, SPEF, the constraints of each mode (as OpenSTA
# writes them back, in one file), the abstract, and a Liberty model of each corner. Every corner is written in a session of its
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
$(1)-sdc: $(1)-finish
	mkdir -p $$($(1)_VIEWS)
	for mode in func shift; do \
	  $$($(1)_ORFS) run RUN_SCRIPT=$(ROOT)/flow/common/write_sdc.tcl RUN_LOG_NAME_STEM=7_sdc_$$$$mode \
	    MODE_SDC=$(ROOT)/constraints/gtpu_$(1)_$$$$mode.sdc SDC_OUT=$$($(1)_VIEWS)/gtpu_$(1)_$$$$mode.sdc || exit 1; \
	done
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

# The B0 database of every level from a clean checkout (A0, the routed bases and the top's
# closure round, and on it the ECO rounds at 1.0 GHz), each level's sign-off command on B0 (a
# release run where runs/signoff.csv has the level's figures, else a run that records them and
# then a release run), the project's own checks on B0, and the hand-off. It takes hours and
# runs outside CI; flow/common/signoff_all.sh says which steps run side by side.
.PHONY: signoff
signoff:
	flow/common/signoff_all.sh

# Hand-off under build/handoff/DATABASE: every level's GDS, abstract LEF, Liberty at slow,
# typical and fast, Verilog netlist and SDC of each mode, with the SPEF of each corner from that
# level's sign-off extraction. `make handoff` gives both databases: A0 (the base at 0.96 GHz)
# and B0 (the timing ECO at 1.0 GHz), each from its own sign-offs. A level whose views or
# sign-off extraction are missing fails the target.
HANDOFF_LEVELS := lane parser top
# the flow variant of each level in each database: the top's A0 is its closure round
A0_VARIANT_lane := base
A0_VARIANT_parser := base
A0_VARIANT_top := close1
B0_VARIANT_lane := eco1
B0_VARIANT_parser := eco1
B0_VARIANT_top := eco2
# views target and folder of level $(1) at variant $(2)
views_target = $(if $(filter base,$(2)),$(1)-views,$(1)-$(2)-views)
views_folder = build/gtpu_$(1)/$(if $(filter base,$(2)),views,views-$(2))
# sign-off output folder of level $(1) in database $(2) (make signoff writes these)
signoff_folder = build/signoff-$(1)$(if $(filter-out A0,$(2)),-$($(2)_VARIANT_$(1)))
# handoff_level: database $(1), level $(2)
define handoff_level
out=build/handoff/$(1)/gtpu_$(2); mkdir -p $$out; \
cp $(call views_folder,$(2),$($(1)_VARIANT_$(2)))/* $$out/; \
for corner in SS TT FF; do \
  spef=$(call signoff_folder,$(2),$(1))/parasitics/$$corner.spef; \
  if [ ! -f $$spef ]; then echo "handoff: $$spef missing (sign-off of gtpu_$(2))"; exit 1; fi; \
  cp $$spef $$out/gtpu_$(2)_$$corner.spef; \
done;
endef
# handoff_database: the views targets of database $(1), then a copy of them (DATABASE-copy
# takes views that are already built, as make signoff builds them beside the sign-offs)
define handoff_database
.PHONY: handoff-$(1) handoff-$(1)-copy
handoff-$(1): $$(foreach l,$$(HANDOFF_LEVELS),$$(call views_target,$$(l),$$($(1)_VARIANT_$$(l))))
	$$(MAKE) --no-print-directory handoff-$(1)-copy
handoff-$(1)-copy:
	rm -rf build/handoff/$(1)
	$$(foreach l,$$(HANDOFF_LEVELS),$$(call handoff_level,$(1),$$(l)))
endef
$(eval $(call handoff_database,A0))
$(eval $(call handoff_database,B0))
.PHONY: handoff
handoff: handoff-A0 handoff-B0

.PHONY: help
help:
	@echo "levels: $(LEVELS)"
	@echo "targets per level: LEVEL-synth LEVEL-floorplan LEVEL-place LEVEL-cts LEVEL-grt LEVEL-route LEVEL-finish"
	@echo "                   LEVEL-timing LEVEL-check LEVEL-picture LEVEL-ir-sources LEVEL-final-report"
	@echo "                   LEVEL-views (LEVEL-gds LEVEL-lef LEVEL-liberty LEVEL-netlist LEVEL-spef LEVEL-sdc)"
	@echo "                   LEVEL-clean"
	@echo "ci: $(CI_TARGETS)"
	@echo "signoff: A0 and B0 of every level from a clean checkout, the sign-off command and the own checks on each"
	@echo "handoff: views of every level of both databases in build/handoff (handoff-A0, handoff-B0)"
