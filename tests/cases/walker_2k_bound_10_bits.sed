s/at_bound <= (descents + 1'b1 == node_count);/at_bound <= (descents[9:0] + 1'b1 == node_count[9:0]);/
