/u_gate (/,/);/s/~rst_n | clear | push/~rst_n | push/
