# Contrast flag, repair round on the patched top
#
# The same classes of fix as release 1.1's top ECO, on the patched database's extracted wires: slew and load, hold
# in both modes, setup, then hold again. The clock tree is frozen, so the pad trims of that ECO are left out. Cells
# that the repair leaves alone stay locked, and only the nets that it touched are routed again.
source [file join [file dirname [info script]] .. .. flow lib common.tcl]
source [file join $flow::block_dir setup.tcl]

set ::clock_tree_built 1
flow::open_stage patch
source [file join $flow::block_dir clock.tcl]
source [file join $flow::block_dir route.tcl]
source [file join [file dirname [info script]] detail_route.tcl]

# The release ECO's margins and its scan scenes, from the top's own ECO settings
source [file join $flow::block_dir eco.tcl]
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]

# Parasitics of the patched routes
set eco_start_spef [file join $flow::build eco_start.spef]
flow::extract [file join $flow::build patch.def] $eco_start_spef
read_spef $eco_start_spef
flow::read_constraints
set_propagated_clock [all_clocks]
read_spef $eco_start_spef
flow::report_stage eco_start 1 extracted

# Record of the start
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
proc place_of {inst} {
    return [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
set nets_before {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set nets_before [$net getName] [net_signature $net]
    }
}
set places_before {}
foreach inst [$block getInsts] {
    dict set places_before [$inst getName] [place_of $inst]
}

# Blockages beside the clock trunk
# New wires on the tracks next to the trunk added 1.4 fF of coupling to its west branch in a trial, and moved every
# clock arrival behind it by 6 ps, past the store's window. The ECO's routes keep off the two tracks on each side of
# every trunk wire where they are free (eco/contrast/trunk_guard.py); the blockages go again once routed.
source [flow::setting FLOW_ECO_GUARD ""]
set guard_blockages {}
foreach entry $trunk_guard {
    lassign $entry layer x1 y1 x2 y2
    set routing_layer [[[ord::get_db] getTech] findLayer $layer]
    lappend guard_blockages [odb::dbObstruction_create $block $routing_layer $x1 $y1 $x2 $y2]
}

# Store window
# The plan's clock budget puts the store clock pins 450 to 475 ps from the engine pin, nominal at SS, and each pair's
# macros 35 to 50 ps ahead of the mean of the pair's own registers. In contrast-12 pair 7's pins ended at 475.4 ps
# with a lead of 44.5 ps: the ECO's wires under the riser had added 1.4 fF to it, which no guard could take off
# without faults (runs/contrast_eco.rst). A pair whose pins or lead leave their windows gets its store chain, the
# pads and the store buffer, trimmed again by flavour swaps, which keep each cell's footprint and so move no wire.
# Of the swaps of one cell, else of two, that put the pins and the lead inside their windows, the one whose macro
# mean lies nearest the middle of what both windows allow is kept. A pad's step is about 4 to 11 ps, so one cell
# alone can overshoot the lead (pair 7: 7.4 ps from one pad).
set store_window {450.0 475.0}
set store_lead_window {35.0 50.0}

proc store_flavours {inst} {
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem]} {
        return [list $master]
    }
    return [lmap flavour {SL L R} {expr {"$stem$flavour"}}]
}

proc swap_clock_cell {inst master} {
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster $master]
    $inst setDoNotTouch $held
}

proc store_state {macros registers_mean} {
    set figures [flow::arrival_figures $macros slow]
    return [dict create min [dict get $figures min] max [dict get $figures max] mean [dict get $figures mean] \
        lead [expr {$registers_mean - [dict get $figures mean]}]]
}

proc store_inside {state} {
    global store_window store_lead_window
    lassign $store_window early late
    lassign $store_lead_window least most
    return [expr {[dict get $state min] >= $early && [dict get $state max] <= $late
        && [dict get $state lead] >= $least && [dict get $state lead] <= $most}]
}

proc trim_store_window {} {
    global store_window store_lead_window
    set block [ord::get_db_block]
    set swaps {}
    foreach tap_inst [$block getInsts] {
        if {![regexp {^clk_tap_pair_(\d+)$} [$tap_inst getName] -> pair]} {
            continue
        }
        set tap_net [[$tap_inst findITerm Y] getNet]
        set own {}
        foreach pin [flow::clock_sinks $tap_net] {
            if {[regexp "^u_store\\.gen_pair\\\[$pair\\\]\\." [string map {\\ {}} $pin]]} {
                lappend own $pin
            }
        }
        set registers_mean [dict get [flow::arrival_figures $own slow] mean]
        set store_buffer [$block findInst clk_store_pair_$pair]
        set macros [lmap iterm [flow::clock_loads [[$store_buffer findITerm Y] getNet]] {
            expr {"[[$iterm getInst] getName]/clk"}
        }]
        set start [store_state $macros $registers_mean]
        puts [format "store pair %d: pins %.1f to %.1f ps, lead %.1f ps" $pair [dict get $start min] \
            [dict get $start max] [dict get $start lead]]
        if {[store_inside $start]} {
            continue
        }
        # The middle of the macro means that both windows allow, for this pair's spread of pins
        lassign $store_window early late
        lassign $store_lead_window least most
        set low [expr {max($early + [dict get $start mean] - [dict get $start min], $registers_mean - $most)}]
        set high [expr {min($late - ([dict get $start max] - [dict get $start mean]), $registers_mean - $least)}]
        set aim [expr {($low + $high) / 2.0}]
        set chain [concat [pads_of store_pair_$pair] [list $store_buffer]]
        set options {}
        foreach inst $chain {
            set before [[$inst getMaster] getName]
            foreach master [store_flavours $inst] {
                if {$master ne $before} {
                    lappend options [list $inst $before $master]
                }
            }
        }
        set best ""
        foreach size {1 2} {
            set trials {}
            if {$size == 1} {
                set trials [lmap option $options {list $option}]
            } else {
                for {set i 0} {$i < [llength $options]} {incr i} {
                    for {set j [expr {$i + 1}]} {$j < [llength $options]} {incr j} {
                        if {[lindex $options $i 0] ne [lindex $options $j 0]} {
                            lappend trials [list [lindex $options $i] [lindex $options $j]]
                        }
                    }
                }
            }
            foreach trial $trials {
                foreach option $trial {
                    lassign $option inst before master
                    swap_clock_cell $inst $master
                }
                set state [store_state $macros $registers_mean]
                foreach option $trial {
                    lassign $option inst before master
                    swap_clock_cell $inst $before
                }
                if {![store_inside $state]} {
                    continue
                }
                set distance [expr {abs([dict get $state mean] - $aim)}]
                if {$best eq "" || $distance < [lindex $best 1]} {
                    set best [list $trial $distance $state]
                }
            }
            if {$best ne ""} {
                break
            }
        }
        if {$best eq ""} {
            puts "store pair $pair: no swap of one or two cells of its chain meets both windows"
            continue
        }
        lassign $best trial distance state
        foreach option $trial {
            lassign $option inst before master
            swap_clock_cell $inst $master
            lappend swaps "[$inst getName] $before -> $master"
            puts "store pair $pair: [$inst getName] $before -> $master"
        }
        puts [format "store pair %d: pins %.1f to %.1f ps, lead %.1f ps (macro mean %.1f, aim %.1f)" $pair \
            [dict get $state min] [dict get $state max] [dict get $state lead] [dict get $state mean] $aim]
    }
    return $swaps
}
set store_swaps [trim_store_window]
dict set flow::stage_figures store_swaps [llength $store_swaps]
set channel [open [file join $flow::build reports store_trim.txt] w]
puts $channel "# Flavour swaps on the store clock chains (eco/contrast/repair.tcl)"
foreach swap $store_swaps {
    puts $channel $swap
}
close $channel

# Repair
foreach {layers adjustment} $eco_layer_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
global_route -start_incremental
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]
flow::add_shift_scenes $eco_start_spef
# The patch is closed with 5 ps of hold and 5 ps of setup in hand. With the release ECO's 20 ps of setup, the
# repair also rebuilt old paths that sign-off passes with 14 ps, 591 resized cells in a first trial.
set contrast_setup_margin 5
flow::repair_hold $eco_hold_margin $eco_hold_setup_margin {*}$hold_options
repair_timing -setup -setup_margin $contrast_setup_margin
flow::repair_hold $eco_hold_margin $eco_hold_setup_margin {*}$hold_options

# Hold that the repair leaves
# The repair gives up on a few endpoints each round (RSZ-0064); one scan input of the new flops stayed 6.9 ps short at
# FF in a trial. Each such register pin gets a delay cell of its own right in front of it, while its setup keeps the
# margin. Output ports are left to the repair, since this timer reads their hold from the far side of the reference
# register's clock edge (runs/lane_port_hold.rst).
proc mend_hold {hold_margin setup_margin} {
    set mended 0
    unset_dont_use $flow::hold_cells
    for {set round 0} {$round < 4} {incr round} {
        set short {}
        foreach end [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 \
                -slack_max $hold_margin] {
            set pin [get_property $end endpoint]
            if {[string first / [get_full_name $pin]] < 0} {
                continue
            }
            set setup [find_timing_paths -path_delay max -to $pin -group_path_count 1]
            if {[llength $setup] > 0 && [get_property [lindex $setup 0] slack] < $setup_margin + 20} {
                puts "mend: [get_full_name $pin] left, setup [get_property [lindex $setup 0] slack] ps"
                continue
            }
            dict set short [get_full_name $pin] $pin
        }
        if {[dict size $short] == 0} {
            break
        }
        dict for {name pin} $short {
            insert_buffer -buffer_cell [lindex $flow::hold_cells 0] -load_pins [list $pin] -buffer_name hold_mend \
                -net_name hold_mend_net
            incr mended
        }
    }
    set_dont_use $flow::dont_use
    puts "mend: $mended delay cells"
    return $mended
}
dict set flow::stage_figures hold_mended [mend_hold $eco_hold_margin $contrast_setup_margin]

# Legal places for new and resized cells alone
# The repair legalizes what it resizes as it goes, and so moved a few neighbours by a site in a trial. Every cell
# that kept its master goes back to its start place first, and stays there.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $places_before $name]} {
        continue
    }
    lassign [dict get $places_before $name] x y orient master
    if {[[$inst getMaster] getName] eq $master && [place_of $inst] ne [dict get $places_before $name]} {
        $inst setLocation $x $y
        $inst setOrient $orient
    }
}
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
puts "repair: [dict size $moved] cells new or moved, $rerouted nets routed again"
dict set flow::stage_figures eco_cells [dict size $moved]
dict set flow::stage_figures eco_nets $rerouted
set congestion [file join $flow::build reports eco.congestion.rpt]
file delete $congestion
global_route -end_incremental -congestion_report_file $congestion
flow::stop_on_overflow $congestion
set drc_report [file join $flow::build reports eco.drc]
contrast_route_detail $drc_report
foreach blockage $guard_blockages {
    odb::dbObstruction_destroy $blockage
}
set antenna_report [file join $flow::build reports eco.antenna.rpt]
dict set flow::stage_figures antenna_faults [check_antennas -report_file $antenna_report]

set flow::stage_figures [dict merge $flow::stage_figures [flow::hold_figures]]
flow::report_stage eco 0
flow::save_stage eco
