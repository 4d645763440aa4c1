# Project checks of the targets that the sign-off command does not measure. Each target prints
# PASS or FAIL lines with its figures and fails when a figure misses or cannot be measured.

CHECKS := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
CHECK_OUT ?= build/checks
CHECK_TARGETS := check-xprop check-gating check-slvt check-utilization check-flat-timing \
  check-idle-power check-scan

# flow results of each level
# the top's A0 database is its routed base after the closure round (make top-close1)
CHECK_TOP_RESULTS ?= build/gtpu_top/results/asap7/gtpu_top/close1
CHECK_PARSER_RESULTS ?= build/gtpu_parser/results/asap7/gtpu_parser/base
CHECK_LANE_RESULTS ?= build/gtpu_lane/results/asap7/gtpu_lane/base
CHECK_NETLISTS ?= $(CHECK_TOP_RESULTS)/6_final.v $(CHECK_PARSER_RESULTS)/6_final.v $(CHECK_LANE_RESULTS)/6_final.v
CHECK_SPEFS ?= $(CHECK_TOP_RESULTS)/6_final.spef $(CHECK_PARSER_RESULTS)/6_final.spef \
  $(CHECK_LANE_RESULTS)/6_final.spef
CHECK_MODELS ?= tb/models/fakeram_256x64.v tb/models/fakeregfile_128x64.v

# no control output unknown after reset, on RTL by default; for netlists set XPROP_LEVEL=gates
# and list them with the memory models in XPROP_SOURCES
XPROP_LEVEL ?= rtl
XPROP_SOURCES ?= rtl/gtpu_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/parser/*.sv)) \
  $(sort $(wildcard rtl/lane/*.sv)) $(sort $(wildcard rtl/top/*.sv)) $(CHECK_MODELS)
.PHONY: check-xprop
check-xprop:
	$(CHECKS)/xprop.sh $(if $(filter gates,$(XPROP_LEVEL)),-g) -o $(CHECK_OUT)/xprop $(XPROP_SOURCES)

# flops behind clock gates at each level, at least 90%
GATING_NETLISTS ?= $(CHECK_NETLISTS)
.PHONY: check-gating
check-gating:
	mkdir -p $(CHECK_OUT)
	python3 $(CHECKS)/gating.py --limit 90 --workdir $(CHECK_OUT) $(GATING_NETLISTS)

# SLVT share of standard cells at each level, at most 35%; netlists or databases
SLVT_DESIGNS ?= $(CHECK_NETLISTS)
.PHONY: check-slvt
check-slvt:
	mkdir -p $(CHECK_OUT)
	python3 $(CHECKS)/slvt.py --limit 35 --workdir $(CHECK_OUT) $(SLVT_DESIGNS)

# utilization of the placed partitions against their outlines, and the top's channels
UTILIZATION_LANE_ODB ?= $(CHECK_LANE_RESULTS)/3_place.odb
UTILIZATION_PARSER_ODB ?= $(CHECK_PARSER_RESULTS)/3_place.odb
# the top's closure and ECO rounds keep the base's placement but for the cells they change
UTILIZATION_TOP_ODB ?= build/gtpu_top/results/asap7/gtpu_top/base/3_place.odb
UTILIZATION_TOLERANCE ?= 2
CHANNEL_MAX_UM ?= 12
.PHONY: check-utilization
check-utilization:
	status=0; \
	CHECK_ODB=$(UTILIZATION_LANE_ODB) CHECK_TARGET=54 CHECK_TOLERANCE=$(UTILIZATION_TOLERANCE) \
	  $(CHECKS)/utilization.sh || status=1; \
	CHECK_ODB=$(UTILIZATION_PARSER_ODB) CHECK_TARGET=52 CHECK_TOLERANCE=$(UTILIZATION_TOLERANCE) \
	  $(CHECKS)/utilization.sh || status=1; \
	CHECK_ODB=$(UTILIZATION_TOP_ODB) CHECK_PARTITIONS="gtpu_lane gtpu_parser" CHECK_LANE_MASTER=gtpu_lane \
	  CHECK_CHANNEL_MAX=$(CHANNEL_MAX_UM) $(CHECKS)/utilization.sh || status=1; \
	exit $$status

# flat setup, hold, skew and insertion delay over the hierarchy, every mode at SS and FF;
# scan capture at 100 MHz is the same for every database
FLAT_NETLISTS ?= $(CHECK_NETLISTS)
FLAT_SPEFS ?= $(CHECK_SPEFS)
FLAT_SDC_PREFIX ?= constraints/gtpu_top_
FLAT_CAPTURE_SDC ?= $(CHECKS)/gtpu_top_capture.sdc
FLAT_MODES ?= func shift capture
.PHONY: check-flat-timing
check-flat-timing:
	$(CHECKS)/flat_timing.sh -o $(CHECK_OUT)/flat -n "$(FLAT_NETLISTS)" -p "$(FLAT_SPEFS)" -c $(FLAT_SDC_PREFIX) \
	  -k $(FLAT_CAPTURE_SDC) -m "$(FLAT_MODES)"

# activity of the final netlists under the bench's workload and idle runs, rebuilt when a
# netlist, the bench or these scripts change
POWER_NETLISTS ?= $(CHECK_NETLISTS)
POWER_MODELS ?= $(CHECK_MODELS)
POWER_BENCH ?= rtl/gtpu_pkg.sv tb/gtpu_stimulus.sv tb/gtpu_model.sv tb/gtpu_bench.sv tb/gtpu_tb.sv
POWER_JOBS ?= 3
POWER_EXTRA_TESTS ?=
POWER_WORKLOAD_VCD ?= build/gtpu_top/power/workload.vcd
POWER_IDLE_VCD ?= build/gtpu_top/power/idle.vcd
$(POWER_WORKLOAD_VCD) $(POWER_IDLE_VCD) &: $(wildcard $(POWER_NETLISTS) $(POWER_MODELS) $(POWER_BENCH)) \
    $(CHECKS)/power_activity.sh $(CHECKS)/power_window.sv $(CHECKS)/kit_models.sh
	$(CHECKS)/power_activity.sh -o $(CHECK_OUT)/activity -j $(POWER_JOBS) -w $(POWER_WORKLOAD_VCD) -i $(POWER_IDLE_VCD) \
	  $(addprefix -x ,$(POWER_EXTRA_TESTS)) \
	  $(addprefix -b ,$(POWER_BENCH)) $(addprefix -m ,$(POWER_MODELS)) $(POWER_NETLISTS)
.PHONY: power-activity
power-activity: $(POWER_WORKLOAD_VCD) $(POWER_IDLE_VCD)

# idle standard-cell power against the workload's, at most 15%
POWER_SPEFS ?= $(CHECK_SPEFS)
POWER_SDC ?= constraints/gtpu_top_func.sdc
POWER_SCOPE ?= gtpu_tb/dut
.PHONY: check-idle-power
check-idle-power: power-activity
	$(CHECKS)/idle_power.sh -o $(CHECK_OUT)/power -n "$(POWER_NETLISTS)" -p "$(POWER_SPEFS)" -c $(POWER_SDC) \
	  -w $(POWER_WORKLOAD_VCD) -i $(POWER_IDLE_VCD) -s $(POWER_SCOPE)

# a pattern through each scan chain of the final netlists, twelve at the top and two in a
# partition alone (SCAN_TOP=gtpu_parser SCAN_CHAINS=2 SCAN_NETLISTS=.../6_final.v)
SCAN_NETLISTS ?= $(CHECK_NETLISTS)
SCAN_MODELS ?= $(CHECK_MODELS)
SCAN_TOP ?= gtpu_top
SCAN_CHAINS ?= 12
.PHONY: check-scan
check-scan:
	$(CHECKS)/scan_shift.sh -o $(CHECK_OUT)/scan -l $(SCAN_TOP) -c $(SCAN_CHAINS) $(addprefix -m ,$(SCAN_MODELS)) \
	  $(SCAN_NETLISTS)

# The same checks on the ECO's B0 database at 1.0 GHz: each level's last ECO round, the ECO
# constraints, activity of the ECO netlists in files of their own, results in build/checks-eco.
# Utilization reads the placed bases, which the rounds keep but for the cells they change.
ECO_CHECK_VARS := CHECK_OUT=build/checks-eco \
  CHECK_TOP_RESULTS=build/gtpu_top/results/asap7/gtpu_top/eco2 \
  CHECK_PARSER_RESULTS=build/gtpu_parser/results/asap7/gtpu_parser/eco1 \
  CHECK_LANE_RESULTS=build/gtpu_lane/results/asap7/gtpu_lane/eco1 \
  UTILIZATION_LANE_ODB=build/gtpu_lane/results/asap7/gtpu_lane/base/3_place.odb \
  UTILIZATION_PARSER_ODB=build/gtpu_parser/results/asap7/gtpu_parser/base/3_place.odb \
  FLAT_SDC_PREFIX=eco/constraints/gtpu_top_ POWER_SDC=eco/constraints/gtpu_top_func.sdc \
  POWER_WORKLOAD_VCD=build/gtpu_top/power-eco/workload.vcd POWER_IDLE_VCD=build/gtpu_top/power-eco/idle.vcd
.PHONY: checks checks-eco
checks checks-eco: checks%:
	failed=""; \
	for check in $(CHECK_TARGETS); do \
	  $(MAKE) --no-print-directory $$check $(if $*,$(ECO_CHECK_VARS)) || failed="$$failed $$check"; \
	done; \
	if [[ -n $$failed ]]; then echo "checks$*: failed:$$failed"; exit 1; fi; \
	echo "checks$*: every check passed"
