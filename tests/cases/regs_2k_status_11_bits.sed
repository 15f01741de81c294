s/{4'b0, copy_count, 12'b0,/{5'b0, copy_count[10:0], 12'b0,/
