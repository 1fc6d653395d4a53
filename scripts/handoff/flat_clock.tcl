# Clock arrivals and port paths of the flat engine at one corner
# The design is built as the flat checks build it, with each partition's parasitics under every instance.
source [file join [file dirname [info script]] .. checks flat_design.tcl]
source [file join [file dirname [info script]] port_paths.tcl]

set clock [get_clocks [dict get $check_settings clock]]
set macros [dict get $check_settings macros]

# Typical-only macros
# Each partition's constraints derate its own macros, which the top's constraints cannot name.
foreach master $macros {
    set cells [get_lib_cells -quiet */$master]
    if {[llength $cells] > 0} {
        set_timing_derate -early 0.90 -cell_delay $cells
        set_timing_derate -late 1.10 -cell_delay $cells
    }
}

# Partition instances
set instances {}
foreach level [dict get $check_settings partitions] {
    foreach instance [get_cells -quiet * -filter "ref_name == $level"] {
        dict set instances [get_full_name $instance] $level
    }
}

# Port paths through each bus of each instance, with derates
set skipped [dict get $check_settings non_functional_ports]
set buses {}
dict for {instance level} $instances {
    dict set buses $instance [port_buses [get_pins $instance/*] $instance/ $skipped]
    record_port_paths $instance [dict get $buses $instance] $instance/
}

# Derated arrivals at the partitions' registers, from which the block runs' reference registers are read
foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {[dict exists $instances [lindex [split $name /] 0]]} {
        record derated $name [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]
    }
}

# Nominal arrivals
# The derates are taken off, so that early and late arrivals are the same figure.
unset_timing_derate
set clock_port [lindex [get_property $clock sources] 0]
record port [get_full_name $clock_port] [port_arrival $clock_port]

# Sinks: rising-edge registers of the clock and the macros' clock pins
# A macro's write clock drives no output, so its clock pins are taken from the Liberty's clock attribute.
set registers {}
foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] ni $macros} {
        dict set registers [get_full_name $cell] $pin
        record sink [get_full_name $pin] [get_property $cell ref_name] [get_property $pin arrival_max_rise]
    }
}
foreach master $macros {
    foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $master"] {
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {[get_property [$pin liberty_port] is_clock]} {
                record sink [get_full_name $pin] $master [get_property $pin arrival_max_rise]
            }
        }
    }
}

# Partition clock ports and port registers
# A hierarchical pin has no arrival of its own: the port's is taken at the first cells behind it.
set clock_pin [dict get $check_settings partition_clock_pin]
dict for {instance level} $instances {
    set first {}
    foreach pin [get_pins -quiet -of_objects [get_nets $instance/$clock_pin] -filter "direction == input"] {
        if {![get_property $pin is_hierarchical]} {
            lappend first [get_property $pin arrival_max_rise]
        }
    }
    if {[llength $first] == 0} {
        record error "no cell behind $instance/$clock_pin"
    } else {
        record partition_port $instance [tcl::mathfunc::min {*}$first]
    }
    foreach pin [port_registers [dict get $buses $instance] $registers] {
        record port_register $instance [get_full_name $pin]
    }
}

# Registers in front of each store macro
foreach cell [get_cells -quiet -hierarchical -filter "ref_name == [dict get $check_settings store_master]"] {
    set inputs {}
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {![get_property [$pin liberty_port] is_clock]} {
            lappend inputs $pin
        }
    }
    foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
        if {![get_property $pin is_port] && [get_property $pin is_register_clock]} {
            record store_driver [get_full_name $cell] [get_full_name $pin]
        }
    }
}
record end
close $records
