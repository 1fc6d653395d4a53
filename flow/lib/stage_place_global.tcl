# First global placement, before the scan chains are stitched
source [file join [file dirname [info script]] common.tcl]
source [file join $flow::block_dir setup.tcl]

flow::open_stage pdn
source [file join $flow::block_dir place.tcl]

flow::place_globally -timing_driven -routability_driven -density $placement_density {*}$placement_options

flow::report_stage place_global
flow::save_stage place_global
