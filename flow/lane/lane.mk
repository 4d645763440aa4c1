# session lane level, at a fixed thread count so that its runs repeat exactly
lane_NUM_CORES = 6
$(eval $(call orfs_level,lane))
