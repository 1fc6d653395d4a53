# Routing stages: global routing with repair on its wires, or detailed routing of the global routes
# FLOW_ROUTE names the step. A global route that overflows stops the flow here, before detailed routing.
source [file join [file dirname [info script]] common.tcl]
source [file join $flow::block_dir setup.tcl]

set step [flow::setting FLOW_ROUTE global]
set ::clock_tree_built 1
flow::open_stage [expr {$step eq "global" ? "cts" : "global_route"}]
source [file join $flow::block_dir clock.tcl]
source [file join $flow::block_dir route.tcl]
set_wire_rc -clock -layer $clock_wire_layer

if {$step eq "global"} {
    # Global routes
    foreach {layers adjustment} $layer_adjustments {
        set_global_routing_layer_adjustment $layers $adjustment
    }
    set congestion [file join $flow::build reports global_route.congestion.rpt]
    file delete $congestion
    global_route -congestion_report_file $congestion -verbose
    flow::stop_on_overflow $congestion

    # Repair on the global routes
    # The port budgets are read again on the routed clock wires, then setup and hold are repaired and the
    # changed nets routed again.
    estimate_parasitics -global_routing
    flow::read_constraints
    set_propagated_clock [all_clocks]
    estimate_parasitics -global_routing
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $route_setup_margin
    flow::repair_hold $route_hold_margin $route_hold_setup_margin {*}$hold_options
    detailed_placement
    set congestion [file join $flow::build reports global_route_repair.congestion.rpt]
    file delete $congestion
    global_route -end_incremental -congestion_report_file $congestion
    flow::stop_on_overflow $congestion
    check_placement -verbose

    flow::report_clock_tree global_route
    set flow::stage_figures [dict merge $flow::stage_figures [flow::hold_figures]]
    flow::report_stage global_route 1 global_routing
    flow::save_stage global_route
    write_guides [file join $flow::build global_route.guide]
} else {
    # Detailed routes
    read_guides [file join $flow::build global_route.guide]
    detailed_route -output_drc [file join $flow::build reports route.drc] -bottom_routing_layer $bottom_layer \
        -top_routing_layer $top_layer -verbose 1 {*}$detailed_route_options
    set antenna_faults [check_antennas -report_file [file join $flow::build reports route.antenna.rpt]]
    dict set flow::stage_figures antenna_faults $antenna_faults
    set_propagated_clock [all_clocks]
    set flow::stage_figures [dict merge $flow::stage_figures [flow::hold_figures]]
    flow::report_stage route 0
    flow::save_stage route
}
