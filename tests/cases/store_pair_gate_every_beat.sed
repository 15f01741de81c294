/u_pair_gate (/,/);/s/\.enable\(\s*\)(load_even)/.enable\1(load_accept)/
