# top level, over the hardened parser and lanes
#
# The partitions' abstracts must exist first: PARSER_VIEWS and LANE_VIEWS (flow/top/config.mk)
# name their folders.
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
