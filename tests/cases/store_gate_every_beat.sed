s/^\(\s*assign load_write = \).*;$/\1load_accept;/
