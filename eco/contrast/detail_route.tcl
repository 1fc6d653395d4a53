# Detailed routes of an ECO stage, with up to two more rounds for what the router's own rounds leave
# A violation that is left is routed once more with the wires taken away from its nets and from every net whose pins
# span its place, as release 1.1's ECO stage does, so that the router can lay that stretch out anew.
proc contrast_nets_spanning {x y margin} {
    set block [ord::get_db_block]
    set reach [expr {round($margin * [$block getDbUnitsPerMicron])}]
    set found {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
            continue
        }
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            lassign [[$iterm getInst] getLocation] ix iy
            lappend xs $ix
            lappend ys $iy
        }
        if {[llength $xs] < 2} {
            continue
        }
        if {[tcl::mathfunc::min {*}$xs] - $reach <= $x && $x <= [tcl::mathfunc::max {*}$xs] + $reach
                && [tcl::mathfunc::min {*}$ys] - $reach <= $y && $y <= [tcl::mathfunc::max {*}$ys] + $reach} {
            lappend found $net
        }
    }
    return $found
}

proc contrast_route_detail {drc_report} {
    global bottom_layer top_layer detailed_route_options
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    detailed_route -output_drc $drc_report -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -verbose 1 {*}$detailed_route_options
    for {set round 0} {$round < 2} {incr round} {
        set text [read [set channel [open $drc_report]]]
        close $channel
        set faulty {}
        foreach {- name} [regexp -all -inline {net:(\S+)} $text] {
            set net [$block findNet $name]
            if {$net ne "NULL"} {
                dict set faulty $net 1
            }
        }
        set boxes [regexp -all -inline {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $text]
        foreach {- x1 y1 x2 y2} $boxes {
            set x [expr {round(($x1 + $x2) / 2 * $units)}]
            set y [expr {round(($y1 + $y2) / 2 * $units)}]
            foreach net [contrast_nets_spanning $x $y 1.0] {
                dict set faulty $net 1
            }
        }
        if {[dict size $faulty] == 0} {
            break
        }
        foreach net [dict keys $faulty] {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        puts "route: [dict size $faulty] nets at violations routed again"
        detailed_route -output_drc $drc_report -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
            -verbose 1 {*}$detailed_route_options
    }
    set text [read [set channel [open $drc_report]]]
    close $channel
    set violations [regexp -all -line {^violation type} $text]
    if {$violations > 0} {
        error "$violations routing violations left ($drc_report)"
    }
}
