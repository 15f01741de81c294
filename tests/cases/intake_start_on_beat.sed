s/assign start = waiting\[start_select\] \& walker_idle \& ~loading \& ~load_accept \& ~hold;/assign start = waiting[start_select] \& walker_idle \& ~loading \& ~hold;/
