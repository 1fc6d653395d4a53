# Placement after scan: port buffers, incremental global placement, repair and legal placement
source [file join [file dirname [info script]] common.tcl]
source [file join $flow::block_dir setup.tcl]

flow::open_stage scan
source [file join $flow::block_dir place.tcl]
flow::check_endpoints

buffer_ports -inputs -outputs -buffer_cell $port_buffer
flow::place_globally -incremental -timing_driven -routability_driven -density $placement_density {*}$placement_options

# Spare cells of a level that has them, placed before repair and legalization
if {[file exists [file join $flow::block_dir spares.tcl]]} {
    source [file join $flow::block_dir spares.tcl]
}

# Repair
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose

flow::report_stage place_detail
flow::save_stage place_detail
