s/assign load_write = load_accept \& (write_index\[0\] | load_last);/assign load_write = load_accept \& (write_index[0] | load_last \& ~write_index[10]);/
