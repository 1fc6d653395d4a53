# Filter routing settings

# Global routes
# Signals route on M2 to M6. A quarter of each layer is kept back for the detailed router, as the kit's own
# flow does.
set layer_adjustments {M2-M6 0.25}

# Repair on the global routes
set route_setup_margin 10
set route_hold_margin 5
set route_hold_setup_margin 15

# Detailed routes
set bottom_layer M2
set top_layer M6
set detailed_route_options {-or_seed 1}
