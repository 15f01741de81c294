# the first table of result_in_data[5], its hold, set to -300 ps at the first slews, far below any real arc
/pin("result_in_data\[5\]")/,/values(/ s/values("[^,]*,/values("-300,/
