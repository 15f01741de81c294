# floorplan of release 1.4: die 2 by 3 at 80% of the released area, queue against the east pair,
# pins mapped from the routed 1.0 layout, and a spare grid fitted to the smaller core
COMPACT_FLOOR := FLOORPLAN_DIE_WIDTH=148.788 FLOORPLAN_CORE_WIDTH=146.772 FLOORPLAN_MAX_UTILIZATION=0.60 \
  FLOORPLAN_QUEUE_EAST=1 FLOORPLAN_PIN_MAP=1 SPARE_GRID="16 24" CLOCK_MOVE_BUFFERS=1 REGION_PORT_CELLS=1 STAGE_DENSITY=35
