# Clock tree stage: the tree, the port budgets read again against it, setup repair, then hold repair
source [file join [file dirname [info script]] common.tcl]
source [file join $flow::block_dir setup.tcl]

flow::open_stage place_detail
source [file join $flow::block_dir clock.tcl]

# Tree
# Clock wires are estimated on the layer that the trunks take, in place of the platform's average.
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew \
    {*}$clock_tree_options
set_propagated_clock [all_clocks]

# Insertion delay
# A level whose tree is quicker than its clock budget gets buffers between the clock port and the tree's root, one
# at a time, until the mean arrival at the registers at SS comes within half a buffer of the level's target.
set clock [get_name [lindex [all_clocks] 0]]
set slow_corner [lindex $flow::stage_corners 0]
set registers [flow::tree_registers $clock]
set source [lindex [get_property [get_clocks $clock] sources] 0]
for {set index 0} {$index < $clock_root_limit} {incr index} {
    estimate_parasitics -placement
    set mean [lindex [flow::arrival_range [flow::clock_arrivals $clock $registers $slow_corner]] 3]
    puts [format "mean clock arrival %.1f ps with %d root buffers" $mean $index]
    if {$mean + $clock_root_step / 2 >= $clock_latency_target} {
        break
    }
    set name "clock_root_${clock}_$index"
    insert_buffer -buffer_cell $clock_root_delay_cell -net [get_nets -of_objects $source] -buffer_name $name \
        -net_name $name
}
dict set flow::stage_figures clock_root_buffers $index

# Macro clock pins
# The tree balances macro clock pins with the registers. Where a level asks for its macros to be clocked later,
# each clock pin gets its own chain of buffers beside it.
foreach pin [flow::macro_clock_pins] {
    set index 0
    foreach cell $macro_clock_delay {
        set name "macro_clock_[string map {[ _ ] _ . _ / _} [get_full_name $pin]]_$index"
        insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name $name -net_name $name
        incr index
    }
}
detailed_placement

# Port budgets
# With the tree built the constraints count port delays from the register nearest the mean clock arrival, so they
# are read again once the tree's wires are estimated.
estimate_parasitics -placement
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
flow::read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
flow::repair_hold $hold_margin $hold_setup_margin {*}$hold_options
detailed_placement
check_placement -verbose

flow::report_clock_tree cts
set flow::stage_figures [dict merge $flow::stage_figures [flow::hold_figures]]
flow::report_stage cts
flow::save_stage cts
