s/write_data <= write_index\[0\] ? load_data : '0;/write_data <= load_data;/
