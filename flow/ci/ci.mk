# Continuous integration: testbench, coverage and mutants at every level, early sign-off
# at every level, and the four-state reset check. The lane's flow through placement is
# ci-lane-place in the top Makefile. Targets are independent, so run with make -j.

CI_OUT ?= build/ci
CI_MUTANT_JOBS ?= 3

# ORFS runs its stages one at a time: under the jobserver of a parallel make it starts
# dependent steps of one stage together, and two Yosys runs then share one work folder.
lane_ORFS_ARGS += -j1
parser_ORFS_ARGS += -j1

# function checks of one level
CI_FUNCTION := ci-function-top ci-function-lane ci-function-parser
.PHONY: $(CI_FUNCTION)
$(CI_FUNCTION): ci-function-%:
	signoff run signoff/gtpu_$*.toml --only lock,design,bench,coverage,mutants -j $(CI_MUTANT_JOBS) \
	  --out $(CI_OUT)/function-$*

# constraints and taps before routing: the lane on its placed database, the parser and
# the top on their synthesized netlists
.PHONY: ci-early-lane ci-early-parser ci-early-top
ci-early-lane: ci-lane-place
	signoff run signoff/gtpu_lane.toml --early $(lane_RESULTS)/3_place.odb --out $(CI_OUT)/early-lane

ci-early-parser: parser-synth
	signoff run signoff/gtpu_parser.toml --early $(parser_RESULTS)/1_2_yosys.v --out $(CI_OUT)/early-parser

# The top's flow synthesizes against the routed partitions' views, which CI doesn't build.
# Here the partitions are black boxes from their RTL, so the early run has their ports and no
# arcs through them.
CI_TOP_WORK = $(abspath $(CI_OUT)/top-synth)
CI_TOP_NETLIST = $(CI_TOP_WORK)/results/asap7/gtpu_top/base/1_2_yosys.v
CI_TOP_RTL = $(addprefix $(ROOT)/,$(sort $(wildcard rtl/top/*.sv rtl/parser/*.sv rtl/lane/*.sv)) \
  $(sort $(wildcard tb/models/*.v)))
ci-early-top:
	rm -rf $(CI_TOP_WORK)
	$(MAKE) --no-print-directory -C $(ROOT) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(top_CONFIG) \
	  WORK_HOME=$(CI_TOP_WORK) FLOW_VARIANT=base NUM_CORES=1 DONT_USE_CELLS='$(DONT_USE_CELLS)' -j1 \
	  ADDITIONAL_LIBS= ADDITIONAL_LEFS= SYNTH_BLACKBOXES='gtpu_parser gtpu_lane' \
	  SYNTH_SCRIPT=$(ROOT)/flow/ci/top_synth.tcl TOP_RTL='$(CI_TOP_RTL)' $(CI_TOP_NETLIST)
	signoff run signoff/gtpu_top.toml --early $(CI_TOP_NETLIST) --out $(CI_OUT)/early-top

# unit testbench of the egress merge
MERGE_UNIT_RTL = rtl/gtpu_pkg.sv $(addprefix rtl/top/gtpu_,merge.sv crossing.sv shared_queue.sv \
  record_buffer.sv fifo.sv stream_register.sv)
.PHONY: ci-merge-unit
ci-merge-unit:
	verilator --binary --timing -j 1 -Wno-fatal --Mdir $(CI_OUT)/merge-unit $(MERGE_UNIT_RTL) \
	  tb/unit/gtpu_merge_tb.sv --top-module gtpu_merge_tb -o gtpu_merge_tb > $(CI_OUT)/merge-unit.log
	$(CI_OUT)/merge-unit/gtpu_merge_tb

.PHONY: ci-xprop
ci-xprop:
	$(MAKE) --no-print-directory check-xprop CHECK_OUT=$(CI_OUT)/checks

CI_TARGETS += $(CI_FUNCTION) ci-early-lane ci-early-parser ci-early-top ci-merge-unit ci-xprop
