# Port buses, port paths and port registers of a partition, alone or as an instance of the flat engine
# Pins are the partition's ports when it stands alone, or its instance's hierarchical pins; prefix is the instance
# path with its slash, empty when alone.

# Bus name and direction of each port, with its pins, leaving out the named ports
proc port_buses {pins prefix skipped} {
    set buses {}
    foreach pin $pins {
        set bus [regsub {\[\d+\]$} [string range [get_full_name $pin] [string length $prefix] end] ""]
        if {$bus in $skipped} {
            continue
        }
        set direction [get_property $pin direction]
        if {$direction ni {input output}} {
            error "port $bus is $direction"
        }
        if {[dict exists $buses $bus]} {
            dict set buses $bus pins [concat [dict get $buses $bus pins] [list $pin]]
        } else {
            dict set buses $bus [dict create direction $direction pins [list $pin]]
        }
    }
    return $buses
}

# Worst path of a check over every path group
proc worst_path {check args} {
    set delay [dict get {setup max hold min} $check]
    set worst ""
    foreach end [find_timing_paths -path_delay $delay {*}$args -group_path_count 1 -endpoint_path_count 1] {
        if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
            set worst $end
        }
    }
    return $worst
}

# The path's leaf pin just inside the partition, the first one of an input path and the last one of an output path,
# with its arrival and the delay of the cell it belongs to on the path (from it on an input, up to it on an output)
proc boundary_point {end prefix direction} {
    set points {}
    set inside {}
    foreach point [get_property $end points] {
        set pin [get_property $point pin]
        set name [get_full_name $pin]
        lappend points [list $name [get_property $point arrival]]
        if {$prefix eq "" ? ![get_property $pin is_port] : [string match $prefix* $name]} {
            lappend inside [expr {[llength $points] - 1}]
        }
    }
    if {[llength $inside] == 0} {
        return {none 0 0}
    }
    set at [lindex $inside [expr {$direction eq "input" ? 0 : "end"}]]
    set other [expr {$direction eq "input" ? $at + 1 : $at - 1}]
    set cell 0
    if {$other >= 0 && $other < [llength $points]} {
        set cell [expr {abs([lindex $points $other 1] - [lindex $points $at 1])}]
    }
    return [list {*}[lindex $points $at] $cell]
}

# Registers whose data comes from a functional input or whose output reaches a functional output
proc port_registers {buses registers} {
    set inputs {}
    set outputs {}
    dict for {bus port} $buses {
        if {[dict get $port direction] eq "input"} {
            lappend inputs {*}[dict get $port pins]
        } else {
            lappend outputs {*}[dict get $port pins]
        }
    }
    set found {}
    set ends [concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to $outputs -startpoints_only -flat]]
    foreach pin $ends {
        if {[get_property $pin is_port]} {
            continue
        }
        set cell [get_full_name [get_cells -of_objects $pin]]
        if {[dict exists $registers $cell]} {
            dict set found $cell [dict get $registers $cell]
        }
    }
    return [dict values $found]
}

# Worst setup and hold path through each bus of an instance, or from or to each port of a partition alone:
# slack, start, end, and the boundary pin with its arrival
proc record_port_paths {owner buses prefix} {
    dict for {bus port} $buses {
        set direction [dict get $port direction]
        if {$prefix ne ""} {
            set groups [list $bus [dict get $port pins]]
        } else {
            set groups {}
            foreach pin [dict get $port pins] {
                lappend groups [get_full_name $pin] [list $pin]
            }
        }
        foreach {name pins} $groups {
            foreach check {setup hold} {
                if {$prefix ne ""} {
                    set end [worst_path $check -through $pins]
                } elseif {$direction eq "input"} {
                    set end [worst_path $check -from $pins]
                } else {
                    set end [worst_path $check -to $pins]
                }
                if {$end eq ""} {
                    record port_path $owner $bus $name $direction $check none
                    continue
                }
                lassign [boundary_point $end $prefix $direction] pin arrival cell
                record port_path $owner $bus $name $direction $check [get_property $end slack] \
                    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] \
                    $pin $arrival $cell
            }
        }
    }
}

# Rising arrival at a port, which has no arrival property of its own
proc port_arrival {port} {
    sta::redirect_string_begin
    report_arrival -digits 4 $port
    set text [sta::redirect_string_end]
    if {![regexp {\(\S+ \^\) r [-\d.]+:([-\d.]+)} $text -> late]} {
        error "no rising arrival at [get_full_name $port]"
    }
    return $late
}
