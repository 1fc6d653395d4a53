# Engine top clock report on the final database: each segment of the clock structure against its window, from
# extracted parasitics
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] top_clock.tcl]
source [file join $flow::block_dir setup.tcl]

set stage [flow::setting FLOW_STAGE final]
set ::clock_tree_built 1
flow::open_stage $stage
read_spef [file join $flow::build $stage.spef]
flow::read_constraints
set_propagated_clock [all_clocks]
read_spef [file join $flow::build $stage.spef]

flow::report_clock_structure ${stage}_segments
