# Clock arrivals and port paths of one partition alone at one corner, timed as its own sign-off times it
source [file join [file dirname [info script]] port_paths.tcl]

set records [open [dict get $check_settings records] w]
proc record {args} {
    puts $::records [join $args \t]
    flush $::records
}

# Libraries, netlist and parasitics
foreach library [dict get $check_settings libraries] {
    read_liberty $library
}
read_verilog [dict get $check_settings netlist]
set level [dict get $check_settings level]
link_design $level
read_spef [dict get $check_settings spef]
record spef $level [dict get $check_settings spef]

# Constraints
# Port delays count from the register nearest the mean arrival, which the constraints find on the built tree.
set ::clock_tree_built 1
read_sdc [dict get $check_settings sdc]
set_propagated_clock [all_clocks]
set clock [get_clocks [dict get $check_settings clock]]
set reference [dict get [at_mean_arrival [get_name $clock]] -reference_pin]
record reference [get_full_name $reference] [get_property $reference arrival_max_rise] \
    [get_property $reference arrival_min_rise]

# Port paths, with the constraints' derates
set buses [port_buses [get_ports *] "" [dict get $check_settings non_functional_ports]]
record_port_paths $level $buses ""

# Nominal arrivals
unset_timing_derate
set clock_port [lindex [get_property $clock sources] 0]
record port [get_full_name $clock_port] [port_arrival $clock_port]
set first {}
foreach pin [get_pins -quiet -of_objects [get_nets [get_full_name $clock_port]] -filter "direction == input"] {
    lappend first [get_property $pin arrival_max_rise]
}
if {[llength $first] == 0} {
    record error "no cell behind [get_full_name $clock_port]"
} else {
    record partition_port $level [tcl::mathfunc::min {*}$first]
}
set registers {}
foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] in [dict get $check_settings macros]} {
        continue
    }
    dict set registers [get_full_name $cell] $pin
    record sink [get_full_name $pin] [get_property $cell ref_name] [get_property $pin arrival_max_rise]
}
foreach pin [port_registers $buses $registers] {
    record port_register $level [get_full_name $pin]
}
record end
close $records
