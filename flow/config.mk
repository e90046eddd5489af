# floorplan
export CORE_UTILIZATION = 54
export CORE_ASPECT = 1.6
export CORE_MARGIN = 1.08
export KEEPOUT_SIZE = 24
export MACRO_HALO = 2.0
export PAIR_CHANNEL = 18.0
export LANE_STRIP = 15.0
export TAP_DISTANCE = 25

# routing
export SIGNAL_LAYERS = M2-M7
export PIN_LAYERS_HORIZONTAL = M4
export PIN_LAYERS_VERTICAL = M5 M7
export PIN_SPACING = 0.36

# placement
export PLACE_DENSITY = 0.60
export PLACE_SEED = 1
export PLACED_SLACK_SHARE = 0.05
