/u_flits_gate/,/);/s/~rst_n | clear | flit_sent/~rst_n | flit_sent/
