/u_gate/,/);/s/\.enable\(\s*\)(enable)/.enable\1(write)/
