# the first reserved M7 track (x 0.144 um) covered
/^  OBS/,/^  END/ s/^\(\s*LAYER M7 ;\)$/\1\n      RECT 0.1 0 0.2 249.528 ;/
# stream_valid moved from the south edge to the north edge
/^  PIN stream_valid$/,/^  END stream_valid$/ s/RECT \+\([0-9.]*\) 0 \([0-9.]*\) 0\.084 ;/RECT \1 249.444 \2 249.528 ;/
