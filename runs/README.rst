Runs
====

``runs.csv`` has one row for each layout run that decided something, and each row names the record that gives its
cause and outcome. Times are in ps at the SS corner with the constraints' 5% derates and uncertainty. Before the
clock tree the clocks are ideal, so the hold column shows the ports' minimum delays against ideal clocks and not a
hold result. ``place_overflow`` is the global placer's final density overflow. ``route_overflow`` counts the gcell
edges over the adjusted capacity where the global routes end, after the repair on them, and is empty where a routed
run's records did not keep it. Since the routing guard of the global routing and ECO stages, a run with any such
edge stops before detailed routing. The DRC column stays empty until a run is routed. Cell area counts standard
cells without taps or macros, and utilization counts cells, taps and macros over the core. A run marked as an
estimate read something other than the committed inputs, as its record says.
