# Power grid stage
source [file join [file dirname [info script]] common.tcl]
source [file join $flow::block_dir setup.tcl]

flow::open_stage floorplan
source [file join $flow::block_dir pdn.tcl]
pdngen
check_power_grid -net VDD
check_power_grid -net VSS

flow::save_stage pdn
