# Release 1.1 (B1): the IPv4 options change and the spare cells, by ECO on the B0 database
# The Makefile no longer includes this fragment: these steps rest on the RTL and databases of
# release 1.0 and run at commit b9ddf2e (README, Release 1.1).

B1_SRC := build/b1/src

# The patched copy of rtl/ and tb/ that B1 is built and judged from. Files are rewritten
# only where their content changed, so that the stages which read them keep their results.
.PHONY: b1-src
b1-src:
	rm -rf build/b1/src.new
	mkdir -p build/b1/src.new
	cp -r rtl tb build/b1/src.new/
	for patch in eco/b1/rtl.patch eco/b1/tb.patch; do \
	  if [ -s $$patch ]; then patch -d build/b1/src.new -p1 --quiet --no-backup-if-mismatch < $$patch || exit 1; fi; \
	done
	mkdir -p $(B1_SRC)
	rsync -rc --delete build/b1/src.new/ $(B1_SRC)/
	rm -rf build/b1/src.new

# The parser's new RTL, synthesised as the base was (flow variant b1synth). The B1 patch takes
# the changed registers' fan-in cones from this netlist, and its sign-off compares with it.
# b1-src rewrites only the files whose content changed, so the flow's own date rules rerun
# synthesis when the new RTL changes.
B1_PARSER_RTL = $(abspath $(B1_SRC))/rtl
parser_b1synth_RESULTS = $(parser_HOME)/results/asap7/gtpu_parser/b1synth
.PHONY: parser-b1-synth
parser-b1-synth: b1-src
	mkdir -p $(parser_b1synth_RESULTS)
	$(parser_ORFS) FLOW_VARIANT=b1synth \
	  VERILOG_FILES="$(B1_PARSER_RTL)/gtpu_pkg.sv $(sort $(wildcard $(B1_PARSER_RTL)/common/*.sv)) $(sort $(wildcard $(B1_PARSER_RTL)/parser/*.sv))" \
	  $(parser_b1synth_RESULTS)/1_2_yosys.v

# The patch list: the registers whose next state differs between the base's netlist and the
# new one, by a proof of each register input, and the new netlist's cones behind them, down
# to the nets that B0 already has
B1_PATCH_DIR = $(parser_HOME)/b1-patch
B1_BASE_ODB = $(parser_HOME)/results/asap7/gtpu_parser/eco1/6_final.odb
B1_LIBERTY = $(foreach group,AO INVBUF OA SIMPLE,$(foreach vt,RVT LVT SLVT, \
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)))
.PHONY: parser-b1-patch
parser-b1-patch: parser-b1-synth
	$(MAKE) --no-print-directory $(B1_PATCH_DIR)/patch.txt
$(B1_PATCH_DIR)/patch.txt: $(parser_RESULTS)/1_2_yosys.v $(parser_b1synth_RESULTS)/1_2_yosys.v $(B1_BASE_ODB) \
  eco/b1/cones.py eco/b1/base_nets.tcl
	rm -rf $(B1_PATCH_DIR)
	mkdir -p $(B1_PATCH_DIR)
	B1_BASE_ODB=$(B1_BASE_ODB) B1_BASE_NETS=$(B1_PATCH_DIR)/base_nets.txt \
	  $(OPENROAD) -no_init -no_splash -exit eco/b1/base_nets.tcl > $(B1_PATCH_DIR)/base_nets.log
	python3 eco/b1/cones.py --top gtpu_parser --old $(parser_RESULTS)/1_2_yosys.v \
	  --new $(parser_b1synth_RESULTS)/1_2_yosys.v --work $(B1_PATCH_DIR) --liberty $(B1_LIBERTY) \
	  --base-nets $(B1_PATCH_DIR)/base_nets.txt --out $(B1_PATCH_DIR)/patch.txt.new
	mv $(B1_PATCH_DIR)/patch.txt.new $@

# B1 of each level on a copy of its B0 database (eco/b1/b1.tcl), finished by the flow's own
# stages; the top reads the partitions' B1 views
$(eval $(call eco_variant,lane,b1,eco1,$(ROOT)/eco/b1/b1.tcl,$(ROOT)/eco/constraints/gtpu_lane.sdc,$(ROOT)/eco/constraints))
$(eval $(call eco_variant,parser,b1,eco1,$(ROOT)/eco/b1/b1.tcl,$(ROOT)/eco/constraints/gtpu_parser.sdc,$(ROOT)/eco/constraints))
$(eval $(call eco_variant,top,b1,eco2,$(ROOT)/eco/b1/b1.tcl,$(ROOT)/eco/constraints/gtpu_top.sdc,$(ROOT)/eco/constraints))
parser-b1: parser-b1-patch
parser-b1: parser_ORFS_ARGS += B1_PATCH=$(B1_PATCH_DIR)/patch.txt
top-b1 top-b1-views top-b1-picture top-b1-report top-b1-spares-picture: \
  top_ORFS_ARGS += PARSER_VIEWS=$(parser_HOME)/views-b1 LANE_VIEWS=$(lane_HOME)/views-b1

# routed timing of each mode at each corner against the 1.0 GHz constraints; fails on any
# setup, hold, slew or capacitance violation
.PHONY: $(addsuffix -b1-report,lane parser top)
$(addsuffix -b1-report,lane parser top): %-b1-report:
	for mode in func shift; do for corner in slow fast; do \
	  $($*_ORFS) FLOW_VARIANT=b1 run RUN_SCRIPT=$(ROOT)/eco/b1/report.tcl \
	    RUN_LOG_NAME_STEM=6_b1_report_$${mode}_$$corner REPORT_MODE=$$mode CORNERS=$$corner || exit 1; \
	done; done

# bench, coverage and mutants of every level on the patched copy, beside release 1.0's
CI_FUNCTION_B1 := ci-function-b1-top ci-function-b1-lane ci-function-b1-parser
.PHONY: $(CI_FUNCTION_B1)
$(CI_FUNCTION_B1): ci-function-b1-%: b1-src
	signoff run signoff/gtpu_$*_b1.toml --only lock,design,bench,coverage,mutants -j $(CI_MUTANT_JOBS) \
	  --out $(CI_OUT)/function-b1-$*
CI_TARGETS += $(CI_FUNCTION_B1)

# the parser's B1 [frozen] table, whose exceptions come from the patch (committed)
.PHONY: parser-b1-frozen
parser-b1-frozen:
	python3 eco/b1/frozen.py --changes $(parser_HOME)/reports/asap7/gtpu_parser/b1/b1_changes.txt \
	  --registers $(parser_HOME)/reports/asap7/gtpu_parser/b1/b1_patch_registers.txt \
	  --start build/gtpu_parser/results/asap7/gtpu_parser/eco1/6_final.odb --out eco/b1/gtpu_parser_b1_frozen.toml

# The own checks on the B1 hierarchy at 1.0 GHz, with the new RTL and bench from the patched
# copy: the four-state check on the new RTL, and the bench's IPv4 options run beside the
# workload and idle runs on the B1 netlists. Results in build/checks-b1.
B1_MODELS := $(B1_SRC)/tb/models/fakeram_256x64.v $(B1_SRC)/tb/models/fakeregfile_128x64.v
B1_CHECK_VARS := CHECK_OUT=build/checks-b1 \
  CHECK_TOP_RESULTS=build/gtpu_top/results/asap7/gtpu_top/b1 \
  CHECK_PARSER_RESULTS=build/gtpu_parser/results/asap7/gtpu_parser/b1 \
  CHECK_LANE_RESULTS=build/gtpu_lane/results/asap7/gtpu_lane/b1 \
  CHECK_MODELS="$(B1_MODELS)" \
  XPROP_SOURCES="$(B1_SRC)/rtl/gtpu_pkg.sv $(addprefix $(B1_SRC)/,$(sort $(wildcard rtl/common/*.sv rtl/parser/*.sv rtl/lane/*.sv rtl/top/*.sv))) $(B1_MODELS)" \
  UTILIZATION_LANE_ODB=build/gtpu_lane/results/asap7/gtpu_lane/base/3_place.odb \
  UTILIZATION_PARSER_ODB=build/gtpu_parser/results/asap7/gtpu_parser/base/3_place.odb \
  FLAT_SDC_PREFIX=eco/constraints/gtpu_top_ POWER_SDC=eco/constraints/gtpu_top_func.sdc \
  POWER_BENCH="$(addprefix $(B1_SRC)/,rtl/gtpu_pkg.sv tb/gtpu_stimulus.sv tb/gtpu_model.sv tb/gtpu_bench.sv tb/gtpu_tb.sv)" \
  POWER_EXTRA_TESTS=ip_options \
  POWER_WORKLOAD_VCD=build/gtpu_top/power-b1/workload.vcd POWER_IDLE_VCD=build/gtpu_top/power-b1/idle.vcd
.PHONY: checks-b1
checks-b1: b1-src
	failed=""; \
	for check in $(CHECK_TARGETS); do \
	  $(MAKE) --no-print-directory $$check $(B1_CHECK_VARS) || failed="$$failed $$check"; \
	done; \
	if [[ -n $$failed ]]; then echo "checks-b1: failed:$$failed"; exit 1; fi; \
	echo "checks-b1: every check passed"

# rtl/, tb/ and every script that builds A0 and B0 stay as release 1.0 left them, so that
# make signoff rebuilds the databases that release 1.0 signed off. Files may be added; the
# driver of make signoff is the one file that changes.
RELEASE_1_0 := 75a7c22
RELEASE_SOURCES := rtl tb constraints designs flow eco/common eco/constraints eco/designs eco/eco.mk \
  eco/lane eco/parser eco/top $(foreach level,lane parser top,signoff/gtpu_$(level).toml signoff/gtpu_$(level)_eco.toml) \
  ':!flow/common/signoff_all.sh'
.PHONY: ci-release-sources
ci-release-sources:
	@git rev-parse --verify -q $(RELEASE_1_0)^{commit} > /dev/null || \
	  { echo "FAIL release sources: commit $(RELEASE_1_0) is not in this clone"; exit 1; }
	@if ! git diff --quiet --diff-filter=DMRT $(RELEASE_1_0) -- $(RELEASE_SOURCES); then \
	  echo "FAIL release sources: changed since release 1.0:"; \
	  git diff --stat --diff-filter=DMRT $(RELEASE_1_0) -- $(RELEASE_SOURCES); exit 1; fi
	@echo "PASS release sources: rtl/, tb/ and the A0 and B0 scripts equal release 1.0's"
CI_TARGETS += ci-release-sources

# a small picture of a routed ECO variant, in its reports folder, with the supply nets left out
define variant_picture
.PHONY: $(1)-$(2)-picture
$(1)-$(2)-picture:
	$$($(1)_ORFS) FLOW_VARIANT=$(2) run RUN_SCRIPT=$(ROOT)/flow/common/picture_final.tcl RUN_LOG_NAME_STEM=6_9_picture \
	  OR_ARGS=-gui QT_QPA_PLATFORM=offscreen
endef
$(foreach level,lane parser,$(foreach variant,eco1 b1,$(eval $(call variant_picture,$(level),$(variant)))))
$(foreach variant,close1 eco1 eco2 b1,$(eval $(call variant_picture,top,$(variant))))

# the spare clusters of a level's B1 (eco/b1/spares_picture.tcl), 1,800 pixels wide, in its
# reports folder as 6_spares.png
.PHONY: $(addsuffix -b1-spares-picture,lane parser top)
$(addsuffix -b1-spares-picture,lane parser top): %-b1-spares-picture:
	$($*_ORFS) FLOW_VARIANT=b1 run RUN_SCRIPT=$(ROOT)/eco/b1/spares_picture.tcl RUN_LOG_NAME_STEM=6_9_spares \
	  OR_ARGS=-gui QT_QPA_PLATFORM=offscreen
