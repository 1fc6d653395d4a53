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
detailed_route -output_drc [file join $flow::build reports eco.drc] -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -verbose 1 {*}$detailed_route_options
dict set flow::stage_figures antenna_faults [check_antennas -report_file [file join $flow::build reports eco.antenna.rpt]]

set flow::stage_figures [dict merge $flow::stage_figures [flow::hold_figures]]
flow::report_stage eco 0
flow::save_stage eco
