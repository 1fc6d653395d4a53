# Contrast flag, functional ECO on release 1.1's routed top
#
# The cones that eco/contrast/cone.py took from the patched netlist go into the routed database: new cells and
# registers are created, the changed registers take their new data inputs, and the gates that fed the old inputs
# are swept. The new cells are placed beside the logic that they join, with every start cell locked, the new
# registers join the nearest register leaf of the clock tree and an existing scan chain, and the touched nets are
# routed incrementally. The design has no spare cells, so every layer may change.
source [file join [file dirname [info script]] .. .. flow lib common.tcl]
source [file join $flow::block_dir setup.tcl]
source [file join $flow::root flow lib scan.tcl]

set ::clock_tree_built 1
set start [file normalize [flow::setting FLOW_ECO_START ""]]
read_db $start
flow::read_libraries
flow::read_constraints
source [file join $flow::platform setRC.tcl]
foreach {layer resistance} $flow::layer_resistance {
    set_layer_rc -layer $layer -resistance $resistance
}
flow::set_layers
set_dont_use $flow::dont_use
source [file join $flow::block_dir clock.tcl]
source [file join $flow::block_dir route.tcl]
source [file join [file dirname [info script]] detail_route.tcl]
source [flow::setting FLOW_ECO_CONE ""]

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set report [open [file join $flow::build reports patch.txt] w]

# Record of the start
set places_before {}
foreach inst [$block getInsts] {
    dict set places_before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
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

# Names as the database keeps them, with escaped brackets
proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst [db_name $name]]
    if {$inst eq "NULL"} {
        error "no instance $name in the start database"
    }
    return $inst
}

proc cell_name {name} {
    return "contrast_[string trim $name _]"
}

proc master_of {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "no master $name"
    }
    return $master
}

# Blockages beside the clock trunk
# New wires on the tracks next to the trunk added 1.4 fF of coupling to its west branch in a trial, and moved every
# clock arrival behind it by 6 ps, past the store's window. The ECO's routes keep off the two tracks on each side of
# every trunk wire where they are free (eco/contrast/trunk_guard.py); the blockages go again once routed.
source [flow::setting FLOW_ECO_GUARD ""]
set guard_blockages {}
foreach entry $trunk_guard {
    lassign $entry layer x1 y1 x2 y2
    lappend guard_blockages [odb::dbObstruction_create $block [[$db getTech] findLayer $layer] $x1 $y1 $x2 $y2]
}

# Fillers go, and come back in the final stage. The ECO's routes may take the tracks kept back, as release 1.1's
# ECO routes did.
remove_fillers
foreach {layers adjustment} $eco_layer_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
global_route -start_incremental

# Nets entering the cones, from the drivers that the start database already has
set nets {}
foreach {name edge} $patch_edges {
    lassign $edge kind inst pin
    if {$kind ne "pin"} {
        error "cone input $name is driven by $edge, which the ECO cannot map"
    }
    set iterm [[find_inst $inst] findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "contrast_[string trim $name _]"]
        $iterm connect $net
    }
    dict set nets $name $net
}
proc patch_net {name} {
    global nets block
    if {![dict exists $nets $name]} {
        dict set nets $name [odb::dbNet_create $block "contrast_net_[string trim [string map {[ _ ] _ . _} $name] _]"]
    }
    return [dict get $nets $name]
}

# New gates
set new_insts {}
foreach {name master pins} $patch_cells {
    set inst [odb::dbInst_create $block [master_of $master] [cell_name $name]]
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect [patch_net $net]
    }
    lappend new_insts $inst
}

# New registers, as scan flops of the same drive and flavour
set scan_enable [flow::port_net scan_en]
set new_registers {}
foreach {name master pins} $patch_added {
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> drive flavour]} {
        error "register $name is a $master, which has no scan twin here"
    }
    set inst [odb::dbInst_create $block [master_of SDFHx${drive}_ASAP7_75t_${flavour}] [db_name $name]]
    foreach {pin net} $pins {
        if {$pin ne "CLK"} {
            [$inst findITerm $pin] connect [patch_net $net]
        }
    }
    lappend new_insts $inst
    lappend new_registers $inst
}

# Changed registers take their new data inputs; what fed the old ones is swept below
set old_inputs {}
foreach {name pins} $patch_changed_pins {
    set inst [find_inst $name]
    foreach {pin net} $pins {
        set iterm [$inst findITerm $pin]
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            $iterm disconnect
            lappend old_inputs $old
        }
        $iterm connect [patch_net $net]
    }
}

# Dead gates: a cell whose every output drives nothing goes, and its input nets are looked at again
proc is_sweepable {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [$inst isDoNotTouch]} {
        return 0
    }
    return [regexp {^(AND|AO|AOI|BUF|HB|INV|MAJ|NAND|NOR|OA|OAI|OR|XNOR|XOR|FA|HA|TIE)} [$master getName]]
}

proc unloaded {net} {
    if {[llength [$net getBTerms]] > 0} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 0
        }
    }
    return 1
}

set swept {}
set pending $old_inputs
while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[catch {$net getName}] || ![unloaded $net]} {
        continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![is_sweepable $driver]} {
        continue
    }
    set dead 1
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![unloaded [$iterm getNet]]} {
            set dead 0
        }
    }
    if {!$dead} {
        continue
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    set outputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend outputs [$iterm getNet]
        }
    }
    lappend swept [list [$driver getName] [[$driver getMaster] getName]]
    odb::dbInst_destroy $driver
    foreach output $outputs {
        if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
            odb::dbNet_destroy $output
        }
    }
    lappend pending {*}$inputs
}
puts $report "swept [llength $swept] cells"
foreach entry $swept {
    puts $report "  swept [lindex $entry 0] [lindex $entry 1]"
}

# First places
# Each new cell starts at the mean place of the old cells that its nets reach, and then moves, a few dozen rounds,
# to the mean of every cell on its nets. Old cells stay where they are.
set fixed_places {}
set new_set {}
foreach inst $new_insts {
    dict set new_set [$inst getName] 1
}
proc centre_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc neighbours {inst} {
    global new_set
    set found {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        set iterms [$net getITerms]
        # A wide net counts by its driver alone
        if {[llength $iterms] > 12} {
            foreach other $iterms {
                if {[$other isOutputSignal] && [$other getInst] ne $inst} {
                    lappend found [$other getInst]
                }
            }
            continue
        }
        foreach other $iterms {
            if {[$other getInst] ne $inst} {
                lappend found [$other getInst]
            }
        }
    }
    return $found
}
set place {}
set links {}
foreach inst $new_insts {
    dict set links [$inst getName] [neighbours $inst]
}
set all_x 0
set all_y 0
set anchors 0
foreach inst $new_insts {
    foreach other [dict get $links [$inst getName]] {
        if {![dict exists $new_set [$other getName]]} {
            lassign [centre_of $other] x y
            incr all_x $x
            incr all_y $y
            incr anchors
        }
    }
}
set middle [list [expr {$all_x / max(1, $anchors)}] [expr {$all_y / max(1, $anchors)}]]
foreach inst $new_insts {
    dict set place [$inst getName] $middle
}
for {set round 0} {$round < 60} {incr round} {
    foreach inst $new_insts {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach other [dict get $links [$inst getName]] {
            set other_name [$other getName]
            if {[dict exists $place $other_name]} {
                lassign [dict get $place $other_name] x y
            } else {
                lassign [centre_of $other] x y
            }
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
        if {$count > 0} {
            dict set place [$inst getName] [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
        }
    }
}
foreach inst $new_insts {
    lassign [dict get $place [$inst getName]] x y
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

# Spread and legal places for the new cells alone
# Averaging pulls the cells of one cone onto one spot, which in top-32's band left seven gcell edges over after
# legalization. The global placer spreads them from there with every start cell locked, to a density below the
# top's own, since the start cells already fill the bins round the band.
set patch_density 0.40
set locked {}
foreach inst [$block getInsts] {
    if {![dict exists $new_set [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
# The rows right under the store macros have few horizontal tracks left (3 on the gcell edges where a first trial
# overflowed), so new cells keep 6 um away from the macros' lower edge.
set macro_floor ""
foreach inst [$block getInsts] {
    if {[string match fakeram* [[$inst getMaster] getName]]} {
        set floor [[$inst getBBox] yMin]
        if {$macro_floor eq "" || $floor < $macro_floor} {
            set macro_floor $floor
        }
    }
}
set core [$block getCoreArea]
set keep_out [odb::dbBlockage_create $block [$core xMin] [expr {$macro_floor - 6 * $units}] [$core xMax] $macro_floor]
global_placement -skip_initial_place -density $patch_density -routability_driven
detailed_placement
odb::dbBlockage_destroy $keep_out
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Clock: each new register joins the nearest leaf buffer of a register branch of the tree, whose window is the
# register window of the plan. A leaf takes at most 4 new sinks: with 12, each leaf buffer slowed by up to 18 ps, which
# moved its old registers as far and cost 500 hold buffers in a trial. Leaves of a branch behind a clock gate are
# left out, and so are the pair taps' branches, whose window is the store's.
set leaves {}
foreach net [$block getNets] {
    if {[regexp {^clknet_leaf_\d+_clk_registers_(u_lane\d|u_filter)_net$} [$net getName]]} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend leaves [list [$iterm getInst] $net]
            }
        }
    }
}
proc nearest {inst candidates} {
    lassign [centre_of $inst] x y
    set best ""
    set best_distance 0
    foreach candidate $candidates {
        lassign [centre_of [lindex $candidate 0]] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $candidate
            set best_distance $distance
        }
    }
    return [list $best $best_distance]
}
set leaf_room 12
set leaf_use {}
foreach register $new_registers {
    set free {}
    foreach candidate $leaves {
        set net_name [[lindex $candidate 1] getName]
        if {![dict exists $leaf_use $net_name] || [dict get $leaf_use $net_name] < $leaf_room} {
            lappend free $candidate
        }
    }
    if {[llength $free] == 0} {
        error "the register leaves have no room for [$register getName]"
    }
    lassign [nearest $register $free] leaf distance
    [$register findITerm CLK] connect [lindex $leaf 1]
    dict incr leaf_use [[lindex $leaf 1] getName]
    puts $report [format "clock %s: %s at %.1f um" [$register getName] [[lindex $leaf 1] getName] \
        [expr {double($distance) / $units}]]
}
dict for {net count} $leaf_use {
    puts $report "leaf $net: $count new sinks, [llength [[$block findNet $net] getITerms]] pins in all"
}

# Scan: the new registers, in serpentine order, go into the chain right after the clk-domain scan flop nearest
# their first one whose output feeds the next flop's scan input directly. Each new flop takes the scan enable net
# of the nearest old scan flop whose net is below the enable tree's fanout.
set ordered [flow::serpentine $new_registers]
set scan_flops {}
foreach inst [$block getInsts] {
    if {![dict exists $new_set [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
        set scan_inputs 0
        foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI"} {
                incr scan_inputs
            }
        }
        if {$scan_inputs == 1 && [flow::clock_port_of $inst] eq "clk"} {
            lappend scan_flops [list $inst [[$inst findITerm QN] getNet]]
        }
    }
}
lassign [nearest [lindex $ordered 0] $scan_flops] entry distance
set before [lindex $entry 0]
set link [[$before findITerm QN] getNet]
set followers {}
foreach iterm [$link getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend followers $iterm
    }
}
if {[llength $followers] != 1} {
    error "scan flop [$before getName] feeds [llength $followers] scan inputs"
}
set after [lindex $followers 0]
set enables {}
foreach entry $scan_flops {
    set flop [lindex $entry 0]
    lappend enables [list $flop [[$flop findITerm SE] getNet]]
}
proc enable_loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}
set previous $link
foreach register $ordered {
    [$register findITerm SI] connect $previous
    set open {}
    foreach entry $enables {
        if {[enable_loads [lindex $entry 1]] < $test_fanout} {
            lappend open $entry
        }
    }
    if {[llength $open] == 0} {
        error "no leaf of the scan enable tree has room for [$register getName]"
    }
    lassign [nearest $register $open] enable
    [$register findITerm SE] connect [lindex $enable 1]
    set previous [[$register findITerm QN] getNet]
}
$after disconnect
$after connect $previous
puts $report "scan: [llength $ordered] flops after [$before getName], before [[$after getInst] getName]"

# Chain record of the ECO'd top, for the scan flush: the start's record with the new flops and their wire counted
# on the chain that took them, found by following the scan links from the last new flop to its scan output port
proc scan_step {net depth} {
    foreach bterm [$net getBTerms] {
        return [list port [$bterm getName]]
    }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
            return [list net [[[$iterm getInst] findITerm QN] getNet]]
        }
    }
    if {$depth < 32} {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "A" && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                set found [scan_step [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
                if {[llength $found] > 0} {
                    return $found
                }
            }
        }
    }
    return {}
}
proc scan_output_of {net} {
    for {set step 0} {$step < 100000} {incr step} {
        set found [scan_step $net 0]
        if {[llength $found] == 0} {
            error "scan link [$net getName] leads to no scan input or output"
        }
        lassign $found kind value
        if {$kind eq "port"} {
            return $value
        }
        set net $value
    }
    error "scan chain from [$net getName] does not end"
}
proc distance_of {a b} {
    lassign [centre_of $a] ax ay
    lassign [centre_of $b] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}
set chain_out [scan_output_of [[[lindex $ordered end] findITerm QN] getNet]]
set added_length [expr {[distance_of $before [lindex $ordered 0]] - [distance_of $before [$after getInst]]
    + [distance_of [lindex $ordered end] [$after getInst]]}]
for {set index 1} {$index < [llength $ordered]} {incr index} {
    set step [distance_of [lindex $ordered [expr {$index - 1}]] [lindex $ordered $index]]
    set added_length [expr {$added_length + $step}]
}
set start_record [file join [file dirname $start] reports scan.chains]
set channel [open $start_record]
set records [split [string trimright [read $channel]] "\n"]
close $channel
set record_out [open [file join $flow::build reports scan.chains] w]
set found 0
foreach line $records {
    if {[regexp {^(\S+) (\S+) (.* flops )(\d+)( length )(\d+)( um.*)$} $line -> scan_in scan_out head flops middle \
            length tail] && $scan_out eq $chain_out} {
        set flops [expr {$flops + [llength $ordered]}]
        set length [expr {round($length + double($added_length) / $units)}]
        set line "$scan_in $scan_out $head$flops$middle$length$tail"
        set found 1
    }
    puts $record_out $line
}
close $record_out
if {!$found} {
    error "no chain $chain_out in $start_record"
}
puts $report "scan: chain $chain_out takes the new flops"

# Figures of the patch: each new cell's distance from the cells that drive its inputs
set added [llength $new_insts]
set removed [llength $swept]
set distances {}
foreach inst $new_insts {
    lassign [centre_of $inst] x y
    set far 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"
                || [[$iterm getMTerm] getName] in {CLK SE SI}} {
            continue
        }
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                lassign [centre_of [$other getInst]] ox oy
                set far [expr {max($far, abs($ox - $x) + abs($oy - $y))}]
            }
        }
    }
    lappend distances [expr {double($far) / $units}]
}
set distances [lsort -real $distances]
puts $report "cells added $added (registers [llength $new_registers]), removed $removed"
set median [lindex $distances [expr {[llength $distances] / 2}]]
set ninety [lindex $distances [expr {[llength $distances] * 9 / 10}]]
puts $report [format "fan-in distance of the new cells: median %.1f um, 90%% %.1f um, greatest %.1f um" $median \
    $ninety [lindex $distances end]]

# Nets whose pins changed or whose cells moved are routed again
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[flow::is_filler [$inst getMaster]]} {
        continue
    }
    set place [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    if {![dict exists $places_before $name] || [dict get $places_before $name] ne $place} {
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
    if {$changed && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    if {$changed} {
        incr rerouted
    }
}
puts $report "nets new or changed: $rerouted"
close $report
dict set flow::stage_figures patch_cells $added
dict set flow::stage_figures patch_swept $removed
dict set flow::stage_figures patch_nets $rerouted

# Routes
set congestion [file join $flow::build reports patch.congestion.rpt]
file delete $congestion
global_route -end_incremental -congestion_report_file $congestion
flow::stop_on_overflow $congestion
set drc_report [file join $flow::build reports patch.drc]
contrast_route_detail $drc_report
foreach blockage $guard_blockages {
    odb::dbObstruction_destroy $blockage
}

flow::report_stage patch 0
flow::save_stage patch
