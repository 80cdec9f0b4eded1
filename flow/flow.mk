# Layout settings by stage

# Floorplan
# The halo is a free routing lane along each macro row. Rows and the
# utilization do not change with it.
export CORE_UTILIZATION = 0.46
export BAND_HALO = 21.76

# Placement
export PLACE_DENSITY = 0.65
export PLACE_SEED = 1

# Clock tree
export CTS_MAX_SKEW = 0.35
export CTS_CLUSTER_SIZE = 40
export CTS_CLUSTER_DIAMETER = 150

# Timing repair after the tree and on the global routes
export SETUP_SLACK_MARGIN = 0.05
export HOLD_SLACK_MARGIN = 0.1

# Routing
# Pairs of layer and capacity share taken off in global routing, none by
# default (flow/route.tcl gives the reason).
export ROUTE_LAYER_ADJUSTMENTS =

# ECO
# Rounds of repair and rerouting, each ended by extraction, while checks fail.
export ECO_ROUNDS = 3
