# Layout settings by stage

# Floorplan
# The outline is fixed at RTL freeze: die 2,507.46 x 1,653.76 um, which at
# the floorplan's margins is a core of 2,498.26 x 1,642.88 um. The band
# height is what the fixed outline leaves between the macro rows.
export DIE_SIZE = 2507.46 1653.76
export BAND_HEIGHT = 255.30
# The utilization is reported against this figure; it no longer sizes the band.
# The halo is a free routing lane along each macro row. Rows and the
# utilization do not change with it.
export CORE_UTILIZATION = 0.46
export BAND_HALO = 21.76

# Placement
export PLACE_DENSITY = 0.65
export PLACE_SEED = 1
# Cap on the density where the placer swells cells for routes (flow/place.tcl)
export PLACE_MAX_DENSITY = 0.85
# Stretch of the band, x from and to in um, held to a density in percent while placing
export PLACE_MIDDLE = 1100 1500 40

# Clock tree
export CTS_MAX_SKEW = 0.35
export CTS_CLUSTER_SIZE = 40
export CTS_CLUSTER_DIAMETER = 150

# Timing repair after the tree and on the global routes
# Setup lost about 0.65 ns from the placement estimate after the tree to the
# routed extraction (run 10), so the tree stage repairs to a margin of that
# size. The repair on global routes keeps to failing paths.
export CTS_SETUP_SLACK_MARGIN = 0.6
export SETUP_SLACK_MARGIN = 0.05
export HOLD_SLACK_MARGIN = 0.1
# On global routes a 0.1 ns hold margin asked for padding at 407 ends in
# packed rows, and making room for it took 0.38 ns of setup (run 10).
export ROUTE_HOLD_SLACK_MARGIN = 0.02

# Routing
# Pairs of layer and capacity share taken off in global routing, none by
# default (flow/route.tcl gives the reason).
export ROUTE_LAYER_ADJUSTMENTS =

# ECO
# Rounds of repair and rerouting, each ended by extraction, while checks fail.
export ECO_ROUNDS = 4
