s/^\(\s*\.valid\s*\)(lane_valid),/\1({lane_valid[3], lane_valid[4], lane_valid[5]}),/
