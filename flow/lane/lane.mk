# session lane level
$(eval $(call orfs_level,lane))
