# Clock arrivals at the top's lock-up latches and their launching flops, with the leaf wire between them

set records [open [dict get $trace_settings records] w]
proc record {args} {
    puts $::records [join $args \t]
    flush $::records
}

# Layout, libraries and parasitics
foreach lef [dict get $trace_settings lefs] {
    read_lef $lef
}
foreach library [dict get $trace_settings libraries] {
    read_liberty $library
}
read_def [dict get $trace_settings def]
read_spef [dict get $trace_settings spef]

# Constraints
# The tree is taken as built and the derates are taken off, so that early and late arrivals are one figure.
set ::clock_tree_built 1
read_sdc [dict get $trace_settings sdc]
set_propagated_clock [all_clocks]
unset_timing_derate

# Engine pin
# Latencies count from the engine pin's arrival of the same edge, which carries the constraints' driving cell.
set clock [get_clocks [dict get $trace_settings clock]]
set clock_port [lindex [get_property $clock sources] 0]
sta::redirect_string_begin
report_arrival -digits 4 $clock_port
set text [sta::redirect_string_end]
if {![regexp {\(\S+ \^\) r [-\d.]+:([-\d.]+)} $text -> port_rise] ||
        ![regexp {\(\S+ v\) r \S+ f [-\d.]+:([-\d.]+)} $text -> port_fall]} {
    record error "no arrivals at [get_full_name $clock_port]"
    set port_rise 0
    set port_fall 0
}
record port [get_full_name $clock_port] $port_rise $port_fall [get_property $clock period]

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

proc latency {pin} {
    list [expr {[get_property $pin arrival_max_rise] - $::port_rise}] \
        [expr {[get_property $pin arrival_max_fall] - $::port_fall}] \
        [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]
}

proc iterm_of {pin} {
    return [sta::sta_to_db_pin $pin]
}

proc point_um {iterm} {
    lassign [$iterm getAvgXY] found x y
    list [expr {$x / $::units}] [expr {$y / $::units}]
}

proc manhattan {from to} {
    expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

# Routed wire as a graph of points on layers
# The decoder's opcodes are 0 to 3 for the start of a path, 4 and 5 for a point, 6 and 7 for a via and 12 for the
# end. A via joins two layers at one point. Patches (RECT) carry no current along the path and are skipped.
proc wire_graph {net} {
    set graph {}
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set last ""
    while {[set op [$decoder next]] != 12} {
        set layer [[$decoder getLayer] getName]
        if {$op in {0 1 2 3}} {
            set last ""
            continue
        }
        if {$op in {4 5}} {
            set node [list {*}[lrange [expr {$op == 4 ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1] $layer]
        } elseif {$op in {6 7} && $last ne ""} {
            set node [list {*}[lrange $last 0 1] $layer]
        } else {
            continue
        }
        if {$last ne "" && $last ne $node} {
            set length [expr {abs([lindex $node 0] - [lindex $last 0]) + abs([lindex $node 1] - [lindex $last 1])}]
            set kind [expr {[lindex $node 2] eq [lindex $last 2] ? [lindex $node 2] : "via"}]
            dict lappend graph $last [list $node $length $kind]
            dict lappend graph $node [list $last $length $kind]
        }
        set last $node
    }
    return $graph
}

# Nodes of the graph on a pin: on its lowest layer and inside its shapes' box
proc pin_nodes {graph iterm} {
    set box [$iterm getBBox]
    set found {}
    foreach node [dict keys $graph] {
        lassign $node x y layer
        if {$layer eq "M1" && $x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
            lappend found $node
        }
    }
    return $found
}

# Shortest routed path between two pins: length per layer (um) and via count
proc routed_path {graph from to} {
    set sources [pin_nodes $graph $from]
    set targets [pin_nodes $graph $to]
    if {[llength $sources] == 0 || [llength $targets] == 0} {
        return ""
    }
    set distance {}
    set previous {}
    foreach node $sources {
        dict set distance $node 0
    }
    set open $sources
    set done {}
    while {[llength $open] > 0} {
        set best [lindex $open 0]
        foreach node $open {
            if {[dict get $distance $node] < [dict get $distance $best]} {
                set best $node
            }
        }
        set open [lsearch -all -inline -not -exact $open $best]
        dict set done $best 1
        foreach edge [dict get $graph $best] {
            lassign $edge next length kind
            set through [expr {[dict get $distance $best] + $length}]
            if {![dict exists $done $next] &&
                    (![dict exists $distance $next] || $through < [dict get $distance $next])} {
                if {![dict exists $distance $next]} {
                    lappend open $next
                }
                dict set distance $next $through
                dict set previous $next [list $best $length $kind]
            }
        }
    }
    set end ""
    foreach node $targets {
        if {[dict exists $distance $node] && ($end eq "" || [dict get $distance $node] < [dict get $distance $end])} {
            set end $node
        }
    }
    if {$end eq ""} {
        return ""
    }
    set layers {}
    set vias 0
    while {[dict exists $previous $end]} {
        lassign [dict get $previous $end] end length kind
        if {$kind eq "via"} {
            incr vias
        } else {
            dict incr layers $kind $length
        }
    }
    set parts {}
    foreach layer [lsort [dict keys $layers]] {
        lappend parts $layer=[format %.2f [expr {[dict get $layers $layer] / $::units}]]
    }
    return [list [join $parts ,] $vias]
}

proc clock_input {cell} {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[sta::is_clock $pin]} {
            return $pin
        }
    }
    return ""
}

# Latches
set pattern [dict get $trace_settings latches]
set latches [get_cells -quiet $pattern]
if {[llength $latches] == 0} {
    record error "no instance matches $pattern"
}
foreach latch $latches {
    set name [get_full_name $latch]
    set clock_pin [get_pins $name/CLK]
    set leaf [get_nets -of_objects $clock_pin]
    set driver [get_pins -quiet -of_objects $leaf -filter "direction == output"]
    set launch_clock [get_fanin -to [get_pins $name/D] -startpoints_only -flat]
    set capture [get_fanout -from [get_pins $name/Q] -endpoints_only -flat]
    if {[llength $driver] != 1 || [llength $launch_clock] != 1 || [llength $capture] != 1 ||
            ![get_property $launch_clock is_register_clock]} {
        record error "$name: expected one leaf driver, one launching flop and one capturing flop"
        continue
    }
    set launch_cell [get_cells -of_objects $launch_clock]
    set capture_cell [get_cells -of_objects $capture]
    set capture_clock [get_pins -of_objects $capture_cell -filter "is_register_clock"]
    set driver_cell [get_cells -of_objects $driver]
    record latch $name [get_full_name $launch_cell] [get_full_name $capture_cell] \
        [get_full_name $leaf] [get_full_name $driver_cell] [get_property $driver_cell ref_name] \
        [expr {[get_full_name [get_nets -of_objects $launch_clock]] eq [get_full_name $leaf]}]

    # Pins: place, latency and slew of both edges
    set net [sta::sta_to_db_net $leaf]
    set graph [wire_graph $net]
    set driver_point [point_um [iterm_of $driver]]
    foreach {role pin} [list driver $driver latch $clock_pin launch $launch_clock capture $capture_clock] {
        set iterm [iterm_of $pin]
        set point [point_um $iterm]
        set path ""
        if {$role in {latch launch}} {
            set path [routed_path $graph [iterm_of $driver] $iterm]
            if {$path eq ""} {
                record error "$name: no routed path from [get_full_name $driver] to [get_full_name $pin]"
                set path [list - -]
            }
        }
        record pin $name $role [get_full_name $pin] {*}[format "%.3f %.3f" {*}$point] \
            [format %.3f [manhattan $driver_point $point]] {*}[latency $pin] {*}$path
    }

    # Leaf net: routed length by layer and its sinks
    # The graph holds every segment from both of its ends, hence the half.
    set layers {}
    dict for {node edges} $graph {
        foreach edge $edges {
            lassign $edge next length kind
            if {$kind ne "via"} {
                dict incr layers $kind $length
            }
        }
    }
    set parts {}
    foreach layer [lsort [dict keys $layers]] {
        lappend parts $layer=[format %.2f [expr {[dict get $layers $layer] / 2.0 / $units}]]
    }
    record net $name [get_full_name $leaf] [llength [get_pins -of_objects $leaf -filter "direction == input"]] \
        [join $parts ,]

    # Tree stages from the engine pin down to the leaf driver
    set stages {}
    set cell $driver_cell
    while {$cell ne ""} {
        set output [get_pins -of_objects $cell -filter "direction == output"]
        set input [clock_input $cell]
        if {$input eq "" || [llength $output] != 1} {
            record error "$name: no clock input or single output on [get_full_name $cell]"
            break
        }
        set stages [linsert $stages 0 [list [get_full_name $cell] [get_property $cell ref_name] \
            {*}[lrange [latency $input] 0 1] {*}[lrange [latency $output] 0 1]]]
        set upstream [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"]
        set cell [expr {[llength $upstream] == 1 ? [get_cells -of_objects $upstream] : ""}]
    }
    set index 0
    foreach stage $stages {
        record stage $name [incr index] {*}$stage
    }
}
record end
close $records
