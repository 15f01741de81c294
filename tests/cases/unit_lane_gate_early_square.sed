/u_square_gate (/,/);/s/valid\[4\]/valid[3]/
