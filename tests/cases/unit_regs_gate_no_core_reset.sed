/u_copy_gate (/,/);/s/~rst_n | core_in_reset | /~rst_n | /
