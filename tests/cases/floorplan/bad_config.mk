# Layout settings that break the floorplan targets
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M9
export CORE_UTILIZATION = 70
export CORE_ASPECT_RATIO = 1.0
