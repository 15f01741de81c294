s/+ COUNT_BITS'(children\[4\]) > node_count);/+ COUNT_BITS'(children[4]) > {1'b0, node_count[10:0]});/
