# Clock arrivals at every sink of the core clock, at the partitions' clock ports and at the budget's registers
source [file join [file dirname [info script]] flat_design.tcl]

# Nominal arrivals
# The constraints' derates are taken off, so that early and late arrivals are the same figure.
unset_timing_derate
set clock [get_clocks [dict get $check_settings clock]]
set clock_port [lindex [get_property $clock sources] 0]

proc rising_arrival {pin} {
    return [get_property $pin arrival_max_rise]
}

# Engine pin
sta::redirect_string_begin
report_arrival -digits 4 $clock_port
set text [sta::redirect_string_end]
if {![regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    record error "no rising arrival at [get_full_name $clock_port]"
    set late ---
}
if {![regexp {\(\S+ v\) r \S+ f ([-\d.]+):([-\d.]+)} $text -> early late_fall]} {
    set late_fall ---
}
record port [get_full_name $clock_port] $late $late_fall

# Sinks: rising-edge registers of the clock and the macros' clock pins
# A macro's write clock drives no output, so its clock pins are taken from the Liberty's clock attribute.
set macros [dict get $check_settings macros]
set register_cells {}
set sinks {}
foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] ni $macros} {
        dict set register_cells [get_full_name $cell] $cell
        lappend sinks $pin
    }
}
foreach master $macros {
    foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $master"] {
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {[get_property [$pin liberty_port] is_clock]} {
                lappend sinks $pin
            }
        }
    }
}
foreach pin $sinks {
    set cell [get_cells -of_objects $pin]
    record sink [get_full_name $pin] [get_property $cell ref_name] [rising_arrival $pin] \
        [get_full_name [get_nets -of_objects $pin]]
}

# Lock-up latches: the opening edge at the clock pin, and the flop that launches into the latch
# A latch is no sink of the budget. It is reported against its launching flop, whose rising edge the opening edge
# follows on the same leaf net.
foreach pin [all_registers -clock $clock -level_sensitive -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set opening ""
    foreach edge [join [get_timing_edges -of_objects $cell]] {
        if {[$edge role] eq "Latch En to Q"} {
            set opening [[lindex [$edge timing_arcs] 0] from_edge_name]
        }
    }
    set data {}
    foreach input [get_pins -of_objects $cell -filter "direction == input"] {
        if {![get_property [$input liberty_port] is_clock]} {
            lappend data $input
        }
    }
    set launch {}
    if {[llength $data] > 0} {
        foreach start [get_fanin -to $data -startpoints_only -flat] {
            if {![get_property $start is_port] && [get_property $start is_register_clock]} {
                lappend launch [get_full_name $start]
            }
        }
    }
    if {$opening eq "rise" || $opening eq "fall"} {
        set arrival [get_property $pin arrival_max_$opening]
    } else {
        set arrival ---
    }
    record latch [get_full_name $pin] [get_property $cell ref_name] $opening $arrival [rising_arrival $pin] \
        [get_full_name [get_nets -of_objects $pin]] [join $launch " "]
}

# Partition clock ports
# A hierarchical pin has no arrival of its own: the port's is taken at the first cells behind it, which leaves in
# only the partition's short wire from its pin to them.
set clock_pin [dict get $check_settings partition_clock_pin]
set skipped [dict get $check_settings non_functional_ports]
foreach level [dict get $check_settings partitions] {
    foreach instance [get_cells -quiet * -filter "ref_name == $level"] {
        set path [get_full_name $instance]
        set first {}
        foreach pin [get_pins -quiet -of_objects [get_nets $path/$clock_pin] -filter "direction == input"] {
            if {![get_property $pin is_hierarchical]} {
                lappend first [rising_arrival $pin]
            }
        }
        if {[llength $first] == 0} {
            record error "no cell behind $path/$clock_pin"
        } else {
            record partition_port $path [tcl::mathfunc::min {*}$first]
        }

        # Port registers: D from a functional input, or Q to a functional output
        set inputs {}
        set outputs {}
        foreach pin [get_pins $path/*] {
            set port [regsub {\[\d+\]$} [string range [get_full_name $pin] [string length $path/] end] ""]
            if {$port in $skipped} {
                continue
            }
            if {[get_property $pin direction] eq "input"} {
                lappend inputs $pin
            } elseif {[get_property $pin direction] eq "output"} {
                lappend outputs $pin
            }
        }
        set found {}
        foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
            set cell [get_full_name [get_cells -of_objects $pin]]
            if {[dict exists $register_cells $cell]} {
                dict set found $cell [dict get $register_cells $cell]
            }
        }
        foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
            if {[get_property $pin is_port]} {
                continue
            }
            set cell [get_full_name [get_cells -of_objects $pin]]
            if {[dict exists $register_cells $cell]} {
                dict set found $cell [dict get $register_cells $cell]
            }
        }
        foreach cell [dict values $found] {
            foreach pin [get_pins -of_objects $cell -filter "is_register_clock"] {
                record port_register $path [get_full_name $pin]
            }
        }
    }
}

# Pair-channel registers: the last registers in front of a store macro
set store_inputs {}
foreach cell [get_cells -quiet -hierarchical -filter "ref_name == [dict get $check_settings store_master]"] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {![get_property [$pin liberty_port] is_clock]} {
            lappend store_inputs $pin
        }
    }
}
if {[llength $store_inputs] > 0} {
    foreach pin [get_fanin -to $store_inputs -startpoints_only -flat] {
        if {![get_property $pin is_port] && [get_property $pin is_register_clock]} {
            record pair_channel [get_full_name $pin]
        }
    }
}
record end
close $records
