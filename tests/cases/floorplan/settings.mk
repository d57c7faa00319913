# Floorplan case settings
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export MAX_ROUTING_LAYER = M7
export CORE_UTILIZATION = 56
export CORE_ASPECT_RATIO = 4
export SCAN_EXCLUDE = *release_stage*
