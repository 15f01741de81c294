/u_load_gate (/,/);/s/load_accept | ~rst_n/~rst_n/
