# ECO stage on the routed database: repair of the last violations, then incremental global and detailed routing
# of the nets that the repair touched. Cells that the repair leaves alone stay locked where they are, and every
# other wire stays as routed. FLOW_ECO_SPEF may name a folder with one SPEF a corner (CORNER.spef, as sign-off
# writes them); without it the routed DEF is extracted here.
source [file join [file dirname [info script]] common.tcl]
source [file join $flow::block_dir setup.tcl]

set ::clock_tree_built 1
flow::open_stage route
source [file join $flow::block_dir clock.tcl]
source [file join $flow::block_dir route.tcl]
source [file join $flow::block_dir eco.tcl]
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]

# Parasitics
set eco_start_spef [file join $flow::build eco_start.spef]
if {[flow::setting FLOW_ECO_SPEF ""] eq ""} {
    flow::extract [file join $flow::build route.def] $eco_start_spef
}
proc read_eco_parasitics {} {
    set folder [flow::setting FLOW_ECO_SPEF ""]
    if {$folder eq ""} {
        read_spef $::eco_start_spef
    } else {
        foreach corner $flow::stage_corners {
            read_spef -corner $corner [file join $folder $corner.spef]
        }
    }
}
read_eco_parasitics
flow::read_constraints
set_propagated_clock [all_clocks]
read_eco_parasitics
flow::report_stage eco_start 1 extracted

# Net and cell record before the edits
proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}
set nets_before {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set nets_before [$net getName] [net_signature $net]
    }
}
set places_before {}
foreach inst [$block getInsts] {
    dict set places_before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
proc place_of {inst} {
    return [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# Edits
# The level's eco.tcl gives the repair (eco_edits). Cells that it left as they were are locked while the new and
# resized ones are legalized.
if {[info exists eco_layer_adjustments]} {
    foreach {layers adjustment} $eco_layer_adjustments {
        set_global_routing_layer_adjustment $layers $adjustment
    }
}
global_route -start_incremental
eco_edits
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $places_before $name]
            && [dict get $places_before $name] eq [place_of $inst]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Nets whose pins changed or whose cells moved lose their wires and are routed again
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $places_before $name] || [dict get $places_before $name] ne [place_of $inst]} {
        dict set moved $name 1
    }
}
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set changed [expr {![dict exists $nets_before [$net getName]]
        || [dict get $nets_before [$net getName]] ne [net_signature $net]}]
    if {!$changed} {
        foreach iterm [$net getITerms] {
            if {[dict exists $moved [[$iterm getInst] getName]]} {
                set changed 1
                break
            }
        }
    }
    if {$changed && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "eco: [dict size $moved] cells new or moved, $rerouted nets routed again"
dict set flow::stage_figures eco_cells [dict size $moved]
dict set flow::stage_figures eco_nets $rerouted
set congestion [file join $flow::build reports eco.congestion.rpt]
file delete $congestion
global_route -end_incremental -congestion_report_file $congestion
flow::stop_on_overflow $congestion
set drc_report [file join $flow::build reports eco.drc]
detailed_route -output_drc $drc_report -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -verbose 1 {*}$detailed_route_options

# A violation that the router's own rounds leave is routed once more, with the wires taken away from its nets and
# from every net whose pins span its place, so that the router can lay that stretch out anew. Routing the faulty
# net alone left a cut spacing fault over a store macro where it was (top-30).
proc nets_spanning {x y margin} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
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
        set reach [expr {round($margin * $units)}]
        if {[tcl::mathfunc::min {*}$xs] - $reach <= $x && $x <= [tcl::mathfunc::max {*}$xs] + $reach
                && [tcl::mathfunc::min {*}$ys] - $reach <= $y && $y <= [tcl::mathfunc::max {*}$ys] + $reach} {
            lappend found $net
        }
    }
    return $found
}

set units [$block getDbUnitsPerMicron]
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
    foreach {- x1 y1 x2 y2} [regexp -all -inline {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $text] {
        set x [expr {round(($x1 + $x2) / 2 * $units)}]
        set y [expr {round(($y1 + $y2) / 2 * $units)}]
        foreach net [nets_spanning $x $y 1.0] {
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
    puts "eco: [dict size $faulty] nets at violations routed again"
    detailed_route -output_drc $drc_report -bottom_routing_layer $bottom_layer \
        -top_routing_layer $top_layer -verbose 1 {*}$detailed_route_options
}
dict set flow::stage_figures antenna_faults [check_antennas -report_file [file join $flow::build reports eco.antenna.rpt]]

set flow::stage_figures [dict merge $flow::stage_figures [flow::hold_figures]]
flow::report_stage eco 0
flow::save_stage eco
