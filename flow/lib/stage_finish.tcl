# Final stage: fill, the final database and DEF, then extraction and the final timing and clock reports
source [file join [file dirname [info script]] common.tcl]
source [file join $flow::block_dir setup.tcl]

set ::clock_tree_built 1
flow::open_stage [flow::setting FLOW_ROUTED route]
source [file join $flow::block_dir clock.tcl]

# Fill
filler_placement $flow::fill_cells
check_placement -verbose
global_connect
flow::check_supplies

# Final views
write_db [file join $flow::build final.odb]
write_def [file join $flow::build final.def]
write_verilog [file join $flow::build final.v]

# Checks on the routed design
set drc_report [file join $flow::build reports final.drc]
drt::check_drc -output_file $drc_report
dict set flow::stage_figures drc [regexp -all -line {^violation type} [read [open $drc_report]]]
dict set flow::stage_figures antenna_faults [check_antennas -report_file [file join $flow::build reports final.antenna.rpt]]

# Timing on extracted parasitics
# The constraints are read again on the extracted clock wires, so that the port delays count from the register
# nearest the mean arrival on the routed tree.
flow::extract [file join $flow::build final.def] [file join $flow::build final.spef]
read_spef [file join $flow::build final.spef]
flow::read_constraints
set_propagated_clock [all_clocks]
read_spef [file join $flow::build final.spef]

flow::report_clock_tree final
flow::report_violations final
set flow::stage_figures [dict merge $flow::stage_figures [flow::hold_figures]]
flow::report_stage final 1 extracted
