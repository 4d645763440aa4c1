# Timing ECO to 1.0 GHz on the routed databases
#
# Round N of a level runs eco/LEVEL/roundN.tcl on a copy of the routed database that it
# starts from (the A0 database for round 1, else round N-1), in the level's build folder as the
# flow variant ecoN. The flow's own stages then finish the variant (fill, extraction,
# reports, GDS). The base's results are only read.

ECO_LEVELS := lane parser top

# eco_variant: level $(1), flow variant $(2), starting from variant $(3), with the round
# script $(4), the constraints $(5) and the folder $(6) of the constraints by mode. Where
# $(7) names a script, it runs first with the constraints $(8), writes eco_first.odb, and
# the round starts from that. The variant's folders start empty, with copies of the start's
# routed database and extraction, and of its base list unless the start is the base itself.
define eco_variant
$(1)_$(2)_RESULTS = $$($(1)_HOME)/results/asap7/gtpu_$(1)/$(2)
$(1)_$(2)_ORFS = $$($(1)_ORFS) FLOW_VARIANT=$(2)

.PHONY: $(1)-$(2)
$(1)-$(2): $$($(1)_HOME)/results/asap7/gtpu_$(1)/$(3)/6_final.odb
	rm -rf $$($(1)_HOME)/{results,logs,reports,objects}/asap7/gtpu_$(1)/$(2)
	mkdir -p $$($(1)_$(2)_RESULTS)
	cp $$(<D)/6_final.odb $$($(1)_$(2)_RESULTS)/eco_start.odb
	cp $$(<D)/6_final.spef $$($(1)_$(2)_RESULTS)/eco_start.spef
	$(if $(filter base,$(3)),,cp $$(<D)/eco_base_instances.txt $$($(1)_$(2)_RESULTS)/)
	$(if $(7),$$($(1)_$(2)_ORFS) run RUN_SCRIPT=$(7) RUN_LOG_NAME_STEM=5_eco_first \
	  ECO_SDC=$(8) ECO_FIRST=$$($(1)_$(2)_RESULTS)/eco_first.odb \
	  ECO_BASE_INSTANCES=$$($(1)_$(2)_RESULTS)/eco_base_instances.txt)
	$$($(1)_$(2)_ORFS) run RUN_SCRIPT=$(4) RUN_LOG_NAME_STEM=5_eco \
	  ECO_SDC=$(5) $(if $(7),ECO_START=eco_first.odb) \
	  ECO_BASE_INSTANCES=$$($(1)_$(2)_RESULTS)/eco_base_instances.txt
	$$($(1)_$(2)_ORFS) do-finish do-gds

# Hand-off views of the variant in WORK/views-VARIANT, as LEVEL-views writes the base's:
# GDS, netlist, SPEF, the constraints of each mode (written back by OpenSTA), the abstract and a Liberty model of each
# corner, one corner a session.
$(1)_$(2)_VIEWS = $$($(1)_HOME)/views-$(2)
.PHONY: $(1)-$(2)-views
$(1)-$(2)-views:
	rm -rf $$($(1)_$(2)_VIEWS)
	mkdir -p $$($(1)_$(2)_VIEWS)
	cp $$($(1)_$(2)_RESULTS)/6_final.gds $$($(1)_$(2)_VIEWS)/gtpu_$(1).gds
	cp $$($(1)_$(2)_RESULTS)/6_final.v $$($(1)_$(2)_VIEWS)/gtpu_$(1).v
	cp $$($(1)_$(2)_RESULTS)/6_final.spef $$($(1)_$(2)_VIEWS)/gtpu_$(1).spef
	for mode in func shift; do \
	  $$($(1)_$(2)_ORFS) run RUN_SCRIPT=$(ROOT)/flow/common/write_sdc.tcl RUN_LOG_NAME_STEM=7_sdc_$$$$mode \
	    MODE_SDC=$(6)/gtpu_$(1)_$$$$mode.sdc SDC_OUT=$$($(1)_$(2)_VIEWS)/gtpu_$(1)_$$$$mode.sdc || exit 1; \
	done
	for corner in slow typ fast; do \
	  $$($(1)_$(2)_ORFS) run RUN_SCRIPT=$(ROOT)/flow/common/views.tcl RUN_LOG_NAME_STEM=7_views_$$$$corner \
	    CORNERS=$$$$corner VIEWS_DIR=$$($(1)_$(2)_VIEWS) || exit 1; \
	done
endef

# eco_round: level $(1), round $(2), starting from variant $(3), at 1.0 GHz
define eco_round
$$(eval $$(call eco_variant,$(1),eco$(2),$(3),$(ROOT)/eco/$(1)/round$(2).tcl,$(ROOT)/eco/constraints/gtpu_$(1).sdc,$(ROOT)/eco/constraints))

# routed timing of each mode at each corner against the ECO constraints
.PHONY: $(1)-eco$(2)-report
$(1)-eco$(2)-report:
	for mode in func shift; do for corner in slow fast; do \
	  $$($(1)_eco$(2)_ORFS) run RUN_SCRIPT=$(ROOT)/eco/common/report.tcl \
	    RUN_LOG_NAME_STEM=6_eco_report_$$$${mode}_$$$$corner REPORT_MODE=$$$$mode CORNERS=$$$$corner || exit 1; \
	done; done

endef

# Round 1 starts from each level's A0 database: the routed base of the partitions, the
# top's closure round (close1).
$(eval $(call eco_round,lane,1,base))
$(eval $(call eco_round,parser,1,base))
$(eval $(call eco_round,top,1,close1))
# the top's round 2, on round 1's routed result
$(eval $(call eco_round,top,2,eco1))

# Closure round of a level at its base period, on a copy of the routed base, as the flow
# variant close1 (make top-close1): hold in scan capture first, with the capture constraints
# of the flat timing check, then the shared round with the base flow's constraints. It mends
# the last violations of the base, which then stands as the A0 database.
$(eval $(call eco_variant,top,close1,base,$(ROOT)/eco/top/close1.tcl,$(ROOT)/flow/top/gtpu_top_flow.sdc,$(ROOT)/constraints,$(ROOT)/eco/top/capture.tcl,$(ROOT)/checks/gtpu_top_capture.sdc))

# The top's ECO rounds read the partitions' B0 views.
top-eco1 top-eco2 top-eco1-views top-eco2-views top-eco1-report top-eco2-report top-eco1-picture \
  top-eco2-picture: top_ORFS_ARGS += PARSER_VIEWS=$(parser_HOME)/views-eco1 LANE_VIEWS=$(lane_HOME)/views-eco1

# a small picture of a routed ECO variant, in its reports folder, with the supply nets left out
define variant_picture
.PHONY: $(1)-$(2)-picture
$(1)-$(2)-picture:
	$$($(1)_ORFS) FLOW_VARIANT=$(2) run RUN_SCRIPT=$(ROOT)/flow/common/picture_final.tcl RUN_LOG_NAME_STEM=6_9_picture \
	  OR_ARGS=-gui QT_QPA_PLATFORM=offscreen
endef
$(foreach level,lane parser,$(eval $(call variant_picture,$(level),eco1)))
$(foreach variant,close1 eco1 eco2,$(eval $(call variant_picture,top,$(variant))))
