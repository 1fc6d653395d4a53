# Clock arrivals of the flat engine as the Liberty writer measures its clock-tree delays
# The constraints come without port drivers, as the views are written, so every clock port sees a sharp edge.
source [file join [file dirname [info script]] .. checks flat_design.tcl]

# Nominal arrivals
# The writer's figures carry no derate although its session has them, so they are taken off here.
unset_timing_derate
foreach name [dict get $check_settings clocks] {
    report_clock_latency -clock [get_clocks $name] -digits 2
}

# Sinks: every register clock pin of each clock, the macros' read clocks among them
# The early arrival loads each net with the low end of the pins' capacitance range, the late one with the high end.
foreach name [dict get $check_settings clocks] {
    set clock [get_clocks $name]
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        record view_sink $name [get_full_name $pin] [get_property $pin arrival_min_rise] \
            [get_property $pin arrival_max_rise]
        incr count
    }
    if {$count == 0} {
        record error "no register clock pin of $name"
    }
}
record end
close $records
