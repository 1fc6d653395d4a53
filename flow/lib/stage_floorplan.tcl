# Floorplan stage: die and core, macros, pins, scan flops and taps
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join $flow::block_dir setup.tcl]

flow::open_stage ""
source [file join $flow::block_dir floorplan.tcl]
puts "macros: [flow::check_macros]"

flow::report_stage floorplan 0
flow::save_stage floorplan
