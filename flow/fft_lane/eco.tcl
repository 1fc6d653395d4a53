# Lane ECO on the routed database

# Hold on extracted wires
# advance drives the register file's read enable with no register between, since the read is issued with the
# next cycle's enable, and a macro input holds for 50 ps. That one path needs about 150 ps at FF. The repair on
# the global routes keeps 15 ps of setup in hand and stopped short of it; here, on extracted wires, hold repair
# may take setup down to 5 ps, and setup repair then checks what it spent.
set eco_hold_margin 5
set eco_setup_margin 5

# Output ports
# Sign-off reads the output budgets against other reference times than this timer does (common.tcl), so the output
# delays are first moved by each port's offset on this layout. The hold and setup margins then hold at the ports as
# sign-off reads them. The final stage reads the constraints again and reports both readings.
proc eco_edits {} {
    flow::align_output_budgets [flow::output_budget_readings]
    flow::repair_hold $::eco_hold_margin $::eco_setup_margin
    repair_timing -setup -setup_margin $::eco_setup_margin
}
