# Placement settings

# global placement
set place_density 0.62
set place_seed 1

# sites of padding on each side of a row-cache cell
set cache_padding 1

# Highest density, in percent, of the front end's field between the lanes
# and the tile buffer, where the row cache stands, in the second pass of
# global placement. The cache's read multiplexers and gated clocks need
# more routing per cell than the rest of the core.
set field_density 60

# After global placement: buffers on the ports, design rules, then setup
# repair on estimated wires with ideal clocks. Hold waits for the tree.
set repair_setup 1
set setup_margin 0
