# parser level, at a fixed thread count so that its runs repeat exactly
parser_NUM_CORES = 4
$(eval $(call orfs_level,parser))
