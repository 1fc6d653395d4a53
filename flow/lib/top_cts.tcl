# Engine top clock stage: the clock structure of clock_tree.tcl, the port budgets read again against it, setup
# repair, then hold repair
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] top_clock.tcl]
source [file join $flow::block_dir setup.tcl]

flow::open_stage place_detail
source [file join $flow::block_dir clock.tcl]

# The test-control trees were held through placement; repair may now buffer their long wires.
foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
    }
}

# Structure
set flow::clock_cells {}
source [file join $flow::block_dir clock_tree.tcl]
detailed_placement
source [file join $flow::block_dir scan_order.tcl]
flow::report_clock_structure cts_tree

# Port budgets
# With the tree built the constraints count port delays from the register nearest the mean clock arrival.
set ::clock_tree_built 1
flow::read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Setup
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement

# Hold
estimate_parasitics -placement
flow::repair_hold $hold_margin $hold_setup_margin {*}$hold_options
detailed_placement
check_placement -verbose

flow::report_clock_structure cts
flow::report_clock_tree cts
set flow::stage_figures [dict merge $flow::stage_figures [flow::hold_figures]]
flow::report_stage cts
flow::save_stage cts
