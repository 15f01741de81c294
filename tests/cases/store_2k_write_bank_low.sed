s/write_index\[10:9\]/write_index[9:8]/g
