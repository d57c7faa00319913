# Floorplan case settings above the targets
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export MAX_ROUTING_LAYER = M8
export CORE_UTILIZATION = 65
export CORE_ASPECT_RATIO = 3
export SCAN_EXCLUDE = *release_stage*
