s/assign record_rdata\[bank\] = record_half ?/assign record_rdata[bank] = !record_half ?/
