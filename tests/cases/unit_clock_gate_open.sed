s/\.ENA (enable)/.ENA (1'b1)/
