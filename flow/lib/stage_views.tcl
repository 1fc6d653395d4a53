# Views of a routed partition for the top: the LEF abstract, or the timing model of one corner
# Each corner is written in a session of its own with only its libraries loaded, since with several corners every
# view takes the slow clock to output. The constraints are read without their port drivers, which would otherwise
# count into every arc.
source [file join [file dirname [info script]] common.tcl]
source [file join $flow::block_dir setup.tcl]

set view [flow::setting FLOW_VIEW lef]
set ::no_port_drivers 1
set ::clock_tree_built 1
if {$view eq "lef"} {
    read_db [file join $flow::build final.odb]
    write_abstract_lef -bloat_occupied_layers [file join $flow::build $flow::level.lef]
} else {
    flow::open_stage final $view
    read_spef [file join $flow::build final.spef]
    flow::read_constraints
    set_propagated_clock [all_clocks]
    read_spef [file join $flow::build final.spef]
    write_timing_model -corner $view -library_name ${flow::level}_$view \
        [file join $flow::build ${flow::level}_$view.lib]
}
