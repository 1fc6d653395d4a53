# Views of a placed partition for the top: the LEF abstract, or the timing model of one corner
# Each corner is written in a session of its own, since with several corners loaded every view takes the slow
# clock to output. The SDC is read without its port drivers, which would otherwise count into every arc.
source [file join [file dirname [info script]] common.tcl]
source [file join $flow::block_dir setup.tcl]

set view [flow::setting FLOW_VIEW lef]
set source_stage [flow::setting FLOW_ABSTRACT_STAGE place_detail]
set ::no_port_drivers 1
if {$view eq "lef"} {
    flow::open_stage $source_stage slow
    write_abstract_lef -bloat_occupied_layers [file join $flow::build $flow::level.lef]
} else {
    flow::open_stage $source_stage $view
    estimate_parasitics -placement
    write_timing_model -corner $view -library_name ${flow::level}_$view [file join $flow::build ${flow::level}_$view.lib]
}
