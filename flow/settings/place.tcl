# Placement settings

# global placement
set place_density 0.62
set place_seed 1

# sites of padding on each side of a row-cache cell
set cache_padding 1

# After global placement: buffers on the ports, design rules, then setup
# repair on estimated wires with ideal clocks. Hold waits for the tree.
set repair_setup 1
set setup_margin 0
