# Lane settings with the routing limit raised past M6
export DESIGN_NAME = qrd_lane
export MAX_ROUTING_LAYER = M7
