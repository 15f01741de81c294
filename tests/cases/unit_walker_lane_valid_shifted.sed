s/^\(\s*assign lane_valid = \)valid\[5:3\];/\1valid[4:2];/
