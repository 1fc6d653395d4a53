# Filter ECO on the routed database

# Setup on extracted wires
# Hold repair on the global routes spent the output paths' setup slack on delay cells, and extraction then read
# a few of those paths up to 8 ps late at SS. Setup repair on the extracted wires takes that back, resizing or
# removing the delay cells where it must, since the output hold at FF cannot be met inside the port budget anyway.
set eco_setup_margin 5

proc eco_edits {} {
    repair_timing -setup -setup_margin $::eco_setup_margin
}
