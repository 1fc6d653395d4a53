# Engine top routing settings

# Global routes
# Signals route on M2 to M7; M7 alone crosses the partitions. A twentieth of each layer is kept back for the
# detailed router and for ECO routes. With the kit flow's quarter, the band along the filter's pins ended 26 tracks
# over the reduced capacity, and with a tenth 2 (runs/top_route.rst); with a twentieth the global routes end with
# no overflow and the detailed routes stay clean.
set layer_adjustments {M2-M7 0.05}

# The ECO's own routes may take the tracks kept back, since those are kept for such late routes. In one trial its
# repair left a single gcell edge in the band one track over the reduced capacity, with free tracks on it.
set eco_layer_adjustments {M2-M7 0}

# Repair on the global routes
set route_setup_margin 10
set route_hold_margin -15
set route_hold_setup_margin 5

# Detailed routes
set bottom_layer M2
set top_layer M7
set detailed_route_options {-or_seed 1}
