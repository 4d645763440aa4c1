# parser level
$(eval $(call orfs_level,parser))
