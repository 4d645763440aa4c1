# top level, over the hardened parser and lanes
#
# The partitions' abstracts must exist first: PARSER_VIEWS and LANE_VIEWS (flow/top/config.mk)
# name their folders. The thread count is fixed so that its runs repeat exactly.
top_NUM_CORES = 12
$(eval $(call orfs_level,top))

# global route of the placed top, and the load of its channels
.PHONY: top-congestion
top-congestion: top-place
	$(top_ORFS) run RUN_SCRIPT=$(ROOT)/flow/top/congestion.tcl RUN_LOG_NAME_STEM=3_9_congestion

# supply feed points of the top, where the chip's M8 straps cross our M7 straps
.PHONY: top-feed-points
top-feed-points: top-floorplan
	$(top_ORFS) run RUN_SCRIPT=$(ROOT)/flow/top/feed_points.tcl RUN_LOG_NAME_STEM=2_9_feed_points

# constraints and taps of the placed top against its limits
.PHONY: top-early
top-early: top-place
	signoff run signoff/gtpu_top.toml --early $(top_RESULTS)/3_place.odb --out build/signoff-early-top

# routed clock arrival at our registers and at each partition, at both corners
.PHONY: top-clocks
top-clocks: top-finish
	for corner in slow fast; do \
	  $(top_ORFS) run RUN_SCRIPT=$(ROOT)/flow/top/clocks.tcl RUN_LOG_NAME_STEM=6_9_clocks_$$corner \
	    CORNERS=$$corner || exit 1; \
	done

# Timing ECO on the routed top (flow/common/eco.tcl), from the extracted parasitics of the
# routed design; the repaired database is finished (fill, extraction, reports, GDS) by the
# flow's own stages as the variant 'eco', in top_ECO_RESULTS. Its first run (top-eco-1)
# came out worse than its start, so it is not part of 'make signoff'.
top_ECO_RESULTS = $(top_HOME)/results/asap7/gtpu_top/eco
.PHONY: top-eco
top-eco: top-finish
	$(top_ORFS) run RUN_SCRIPT=$(ROOT)/flow/common/eco.tcl RUN_LOG_NAME_STEM=7_1_eco \
	  ECO_SPEF=$(top_RESULTS)/6_final.spef ECO_RESULTS=$(top_ECO_RESULTS) ECO_REROUTE_ALL=1
	$(top_ORFS) FLOW_VARIANT=eco do-finish do-gds

# global-route estimate of the top's longest nets against their extraction, on a finished
# top. It does not depend on top-finish: make passes variables given on its command line to
# the stage runs too, which would change the flow's variables and rerun every stage.
CORRELATION_STEM ?= 5_9_correlation
CORRELATION_RC ?= $(ROOT)/flow/top/parasitics.tcl
.PHONY: top-correlation
top-correlation:
	$(top_ORFS) run RUN_SCRIPT=$(ROOT)/flow/top/correlation.tcl RUN_LOG_NAME_STEM=$(CORRELATION_STEM) \
	  CORRELATION_STEM=$(CORRELATION_STEM) LAYER_PARASITICS_FILE=$(CORRELATION_RC)
