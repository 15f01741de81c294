/suite_mem\[first + beat\]\[124\] = 1'b0;/d
