# floorplan of release 2.0: die 2 by 3 at 46% from the level's synthesis, 256x256 store macros in
# facing pairs with channels sized for their escapes, the queue in the band over the gap between
# the payload pairs, pins mapped from the routed release 1.5 layout, and a spare grid fitted to the core
DERIVATIVE_FLOOR := FLOORPLAN_STORE_MACRO=fakeram7_256x256 FLOORPLAN_CHANNEL=25.0 FLOORPLAN_QUEUE_BAND=1 \
  FLOORPLAN_PIN_MAP=1 SPARE_GRID="12 18" CLOCK_MOVE_BUFFERS=1 REGION_PORT_CELLS=1 STAGE_DENSITY=35
