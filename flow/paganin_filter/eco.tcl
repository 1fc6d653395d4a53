# Filter ECO on the routed database

# Hold and setup on extracted wires
# advance drives the RAMs' enables with no register between, and a macro input holds for 50 ps, so those paths
# need about 150 ps at FF. The repair on the global routes keeps 15 ps of setup in hand and stopped short of
# them; here hold repair aims 10 ps past each hold check and may take setup down to 5 ps. Extraction also read a few output paths up to 8 ps late at
# SS after the delay cells went in, which the setup repair that follows takes back.
set eco_hold_margin 10
set eco_setup_margin 5

proc eco_edits {} {
    flow::repair_hold $::eco_hold_margin $::eco_setup_margin
    repair_timing -setup -setup_margin $::eco_setup_margin
}
