# CLAMPED, a metal-only change on release 1.3's routed top
#
# The change's cells come from the top's spare groups: each takes the nearest free cell of its kind to the registers
# that its logic joins, its pins leave the group's tie net for the nets of eco/clamped/change.tcl, and the start's
# pins that eco/clamped/points.py found move to the new nets. The new flops join the nearest leaf of the register
# file's clock and the scan chain through a link on that leaf. No cell is added, removed, moved or resized, and only
# the nets whose pins change are routed again.
source [file join [file dirname [info script]] .. .. flow lib common.tcl]
source [file join $flow::block_dir setup.tcl]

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
source [flow::setting FLOW_ECO_POINTS ""]
source [file join [file dirname [info script]] change.tcl]

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set report [open [file join $flow::build reports spare_eco.txt] w]

proc report_line {text} {
    global report
    puts $report $text
    puts $text
}

# Start record
proc pin_list {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}
set places_before {}
foreach inst [$block getInsts] {
    dict set places_before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
set nets_before {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set nets_before [$net getName] [pin_list $net]
    }
}

proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc centre_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc microns {value} {
    global units
    return [format %.1f [expr {double($value) / $units}]]
}

# Spare groups
# A cell is free while its output drives nothing and every input is on its group's tie net.
set spare_kinds {nand2 nor2 inv aoi22 oai22 mux buf flop}
set free_cells {}
foreach inst [$block getInsts] {
    if {![regexp {^(spare_.+_\d+)_([a-z0-9]+)_(\d+)$} [$inst getName] -> group kind]} {
        continue
    }
    if {$kind ni $spare_kinds} {
        continue
    }
    set tie [$block findNet ${group}_low]
    set free 1
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne $tie} {
            set free 0
        }
        if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1} {
            set free 0
        }
    }
    if {$free} {
        dict lappend free_cells $kind [list $inst $group]
    }
}
dict for {kind entries} $free_cells {
    report_line "free spare $kind: [llength $entries]"
}

# Places of the logic that each cell joins
proc anchor_of {pattern} {
    set xs 0
    set ys 0
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [string map {\\ ""} [$inst getName]]]} {
            lassign [centre_of $inst] x y
            incr xs $x
            incr ys $y
            incr count
        }
    }
    if {$count == 0} {
        error "no instance matches $pattern"
    }
    return [list [expr {$xs / $count}] [expr {$ys / $count}]]
}

# Role nets: of the start's nets with the role's function, the one whose driver is nearest
proc role_net {role place} {
    global clamped_roles new_nets
    if {[dict exists $new_nets $role]} {
        return [dict get $new_nets $role]
    }
    if {![dict exists $clamped_roles $role] || [llength [dict get $clamped_roles $role]] == 0} {
        error "role $role has no net in the start"
    }
    set best ""
    foreach name [dict get $clamped_roles $role] {
        set net [[ord::get_db_block] findNet [db_name $name]]
        if {$net eq "NULL"} {
            error "net $name of role $role is not in the start"
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            error "net $name of role $role has no driver"
        }
        set far [distance [centre_of $driver] $place]
        if {$best eq "" || $far < [lindex $best 0]} {
            set best [list $far $net]
        }
    }
    return [lindex $best 1]
}

# New nets, one for each cell output
set new_nets {}
foreach {name kind pattern inputs output} $clamped_cells {
    lassign $output pin role
    dict set new_nets $role [odb::dbNet_create $block clamped_$role]
}

# Places of the start's pins that a cell connects to: the drivers of the start nets that it reads and the pins that
# move to its output. A cell that touches only new nets stands by the registers that its logic joins.
proc start_pins_of {inputs output pattern} {
    global clamped_roles clamped_moves clamped_cuts new_nets
    set pattern_place [anchor_of $pattern]
    set places {}
    foreach {pin role} $inputs {
        if {![dict exists $new_nets $role]} {
            set net [role_net $role $pattern_place]
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    lappend places [centre_of [$iterm getInst]]
                }
            }
        }
    }
    lassign $output pin role
    foreach {cut target} $clamped_moves {
        if {$target eq $role && [dict exists $clamped_cuts $cut]} {
            foreach entry [dict get $clamped_cuts $cut] {
                lappend places [centre_of [[ord::get_db_block] findInst [db_name [lindex $entry 0]]]]
            }
        }
    }
    if {[llength $places] == 0} {
        return $pattern_place
    }
    set xs 0
    set ys 0
    foreach place $places {
        incr xs [lindex $place 0]
        incr ys [lindex $place 1]
    }
    return [list [expr {$xs / [llength $places]}] [expr {$ys / [llength $places]}]]
}

# Cover of the registers
# Every register must keep a complete, unused group within the reach of 60 um. For each register the groups within
# reach are listed, so the registers that a set of used groups leaves bare are counted at once.
set reach [expr {60 * $units}]
set group_places {}
foreach inst [$block getInsts] {
    if {[regexp {^(spare_.+_\d+)_(tie|[a-z0-9]+_\d+)$} [$inst getName] -> group]} {
        dict lappend group_places $group [centre_of $inst]
    }
}
set group_centres {}
dict for {group places} $group_places {
    set xs 0
    set ys 0
    foreach place $places {
        incr xs [lindex $place 0]
        incr ys [lindex $place 1]
    }
    dict set group_centres $group [list [expr {$xs / [llength $places]}] [expr {$ys / [llength $places]}]]
}
set register_cover {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] || ![regexp {^(SDF|DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
        continue
    }
    set place [centre_of $inst]
    set near {}
    dict for {group centre} $group_centres {
        if {[distance $place $centre] <= $reach} {
            lappend near $group
        }
    }
    lappend register_cover $near
}
proc bare_registers {groups} {
    global register_cover
    set bare 0
    foreach near $register_cover {
        set covered 0
        foreach group $near {
            if {$group ni $groups} {
                set covered 1
                break
            }
        }
        if {!$covered} {
            incr bare
        }
    }
    return $bare
}
report_line "registers without a group within 60 um before the change: [bare_registers {}]"

# Cells
# A cell takes a free spare of its kind within clamped_reach of its place. A cell named in clamped_near takes the
# nearest. Every other cell takes one whose group leaves the fewest registers without a complete group in reach, and
# of those the nearest, so the change fills the groups that it has opened before it opens another.
set used {}
set used_groups {}
set held {}
set spare_of {}
foreach {name kind pattern inputs output} $clamped_cells {
    set anchor [start_pins_of $inputs $output $pattern]
    set best ""
    set bare_of {}
    foreach entry [dict get $free_cells $kind] {
        lassign $entry inst group
        if {[dict exists $used [$inst getName]]} {
            continue
        }
        set far [distance [centre_of $inst] $anchor]
        if {$far > $clamped_reach * $units} {
            continue
        }
        if {$name in $clamped_near} {
            set bare 0
        } else {
            if {![dict exists $bare_of $group]} {
                dict set bare_of $group [bare_registers [lsort -unique [concat $used_groups [list $group]]]]
            }
            set bare [dict get $bare_of $group]
        }
        if {$best eq "" || $bare < [lindex $best 0] || ($bare == [lindex $best 0] && $far < [lindex $best 1])} {
            set best [list $bare $far $inst $group]
        }
    }
    if {$best eq ""} {
        error "no free $kind spare within [format %g $clamped_reach] um of the place of $name"
    }
    lassign $best bare far inst group
    dict set used [$inst getName] 1
    set used_groups [lsort -unique [concat $used_groups [list $group]]]
    dict set spare_of $name [list $inst $group $anchor]
    set place [centre_of $inst]

    # Spare cells and tie nets are held against repair; the hold is lifted for the change and set again after it.
    set tie [$block findNet ${group}_low]
    $inst setDoNotTouch 0
    $tie setDoNotTouch 0
    foreach {pin role} $inputs {
        set iterm [$inst findITerm $pin]
        $iterm disconnect
        $iterm connect [role_net $role $place]
    }
    lassign $output pin role
    [$inst findITerm $pin] connect [dict get $new_nets $role]
    lappend held $inst $tie
}

# Start pins that move to the new nets
foreach {cut role} $clamped_moves {
    if {![dict exists $clamped_cuts $cut] || [llength [dict get $clamped_cuts $cut]] == 0} {
        error "no pins to move for $cut"
    }
    foreach entry [dict get $clamped_cuts $cut] {
        lassign $entry inst_name pin
        set inst [$block findInst [db_name $inst_name]]
        if {$inst eq "NULL"} {
            error "instance $inst_name of cut $cut is not in the start"
        }
        set iterm [$inst findITerm $pin]
        $iterm disconnect
        $iterm connect [dict get $new_nets $role]
        report_line "moved $inst_name/$pin to clamped_$role"
    }
}

# Clock leaves of the register file
set leaves {}
foreach inst [$block getInsts] {
    if {![string match $clamped_leaf_registers [string map {\\ ""} [$inst getName]]]} {
        continue
    }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
        continue
    }
    set net [$clock getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            dict set leaves [$net getName] [list $net [$iterm getInst]]
        }
    }
}
if {[dict size $leaves] == 0} {
    error "no clock leaf drives $clamped_leaf_registers"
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

# New flops: the nearest leaf, then a scan link on that leaf whose two flops are on it too, so that no lock-up latch
# is needed; the new flop goes between them and takes the follower's scan enable net.
set map_out [open [file join $flow::build reports spare_flops.map] w]
set chain_changes {}
foreach {name register} $clamped_registers {
    lassign [dict get $spare_of $name] flop
    set place [centre_of $flop]
    set best ""
    dict for {leaf entry} $leaves {
        lassign $entry net driver
        set far [distance [centre_of $driver] $place]
        if {$best eq "" || $far < [lindex $best 0]} {
            set best [list $far $net $driver]
        }
    }
    lassign $best far leaf driver
    set sinks_before [llength [$leaf getITerms]]
    set clock [$flop findITerm CLK]
    $clock disconnect
    $clock connect $leaf
    report_line "clock $name ([$flop getName]): leaf [$leaf getName], driver [$driver getName] at [microns $far] um, pins before $sinks_before"

    set link ""
    foreach iterm [$leaf getITerms] {
        set follower [$iterm getInst]
        if {[$iterm isOutputSignal] || [string match spare_* [$follower getName]]
                || ![string match SDFH* [[$follower getMaster] getName]]} {
            continue
        }
        set scan_net [[$follower findITerm SI] getNet]
        if {$scan_net eq "NULL"} {
            continue
        }
        set leader ""
        foreach other [$scan_net getITerms] {
            if {[$other isOutputSignal]} {
                set leader [$other getInst]
            }
        }
        if {$leader eq "" || [string match spare_* [$leader getName]]
                || ![string match SDFH* [[$leader getMaster] getName]]
                || [[$leader findITerm CLK] getNet] ne $leaf} {
            continue
        }
        set far [distance [centre_of $follower] $place]
        if {$link eq "" || $far < [lindex $link 0]} {
            set link [list $far $leader $follower $scan_net]
        }
    }
    if {$link eq ""} {
        error "leaf [$leaf getName] has no scan link between two of its flops"
    }
    lassign $link far leader follower scan_net

    # Scan enable: the net of the nearest scan flop whose enable net is below the enable tree's fanout
    set enable ""
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        set net [[$inst findITerm SE] getNet]
        if {$net eq "NULL" || [enable_loads $net] >= $test_fanout} {
            continue
        }
        set far_enable [distance [centre_of $inst] $place]
        if {$enable eq "" || $far_enable < [lindex $enable 0]} {
            set enable [list $far_enable $net]
        }
    }
    if {$enable eq ""} {
        error "no scan enable net has room for [$flop getName]"
    }
    set enable [lindex $enable 1]
    foreach pin {SI SE} {
        [$flop findITerm $pin] disconnect
    }
    [$flop findITerm SI] connect $scan_net
    [$flop findITerm SE] connect $enable
    set follower_scan [$follower findITerm SI]
    $follower_scan disconnect
    $follower_scan connect [[$flop findITerm QN] getNet]
    report_line "scan $name: after [$leader getName], before [$follower getName] ([microns $far] um), enable [$enable getName]"
    lappend chain_changes [list $flop $leader $follower]
    puts $map_out "$register [$flop getName]"
}
close $map_out
foreach item $held {
    $item setDoNotTouch 1
}

# Chain record: the start's, with each new flop and its wire counted on the chain that took it
proc scan_step {net depth} {
    # The next scan input behind a flop's output, through the buffers and inverters that repair put on it. The search
    # is breadth first, so a scan link beside a functional buffer tree is found before the tree's far ends.
    set frontier [list $net]
    set seen {}
    for {set level 0} {$level <= $depth && [llength $frontier] > 0} {incr level} {
        set next {}
        foreach current $frontier {
            if {[dict exists $seen [$current getName]]} {
                continue
            }
            dict set seen [$current getName] 1
            foreach bterm [$current getBTerms] {
                if {[string match scan_out* [$bterm getName]]} {
                    return [list port [$bterm getName]]
                }
            }
            foreach iterm [$current getITerms] {
                set inst [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                if {$pin eq "SI"} {
                    return [list net [[$inst findITerm QN] getNet]]
                }
                if {$pin eq "D" && [string match scan_lockup_* [$inst getName]]} {
                    return [list net [[$inst findITerm Q] getNet]]
                }
                if {$pin eq "A" && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
                    lappend next [[$inst findITerm Y] getNet]
                }
            }
        }
        set frontier $next
    }
    return {}
}
proc scan_output_of {net} {
    for {set step 0} {$step < 100000} {incr step} {
        set found [scan_step $net 32]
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
set start_record [file join [file dirname $start] reports scan.chains]
set channel [open $start_record]
set records [split [string trimright [read $channel]] "\n"]
close $channel
foreach change $chain_changes {
    lassign $change flop leader follower
    set chain_out [scan_output_of [[$flop findITerm QN] getNet]]
    set added [expr {[distance [centre_of $leader] [centre_of $flop]] + [distance [centre_of $flop] [centre_of $follower]]
        - [distance [centre_of $leader] [centre_of $follower]]}]
    set found 0
    set updated {}
    foreach line $records {
        if {[regexp {^(\S+) (\S+) (.* flops )(\d+)( lockups \d+ length )(\d+)( um.*)$} $line -> scan_in scan_out head \
                flops middle length tail] && $scan_out eq $chain_out} {
            set line "$scan_in $scan_out $head[expr {$flops + 1}]$middle[expr {round($length + double($added) / $units)}]$tail"
            set found 1
        }
        lappend updated $line
    }
    if {!$found} {
        error "no chain $chain_out in $start_record"
    }
    set records $updated
    report_line "scan: [$flop getName] on the chain to $chain_out"
}
set record_out [open [file join $flow::build reports scan.chains] w]
puts $record_out [join $records "\n"]
close $record_out

# Mapping table: each cell's distance from the start's pins that it connects to
report_line "mapping (function, spare cell, group, distance to its anchor, farthest start pin on its nets)"
foreach {name kind pattern inputs output} $clamped_cells {
    lassign [dict get $spare_of $name] inst group anchor
    set place [centre_of $inst]
    set farthest 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND} || [string match clamped_* [$net getName]]
                || [[$iterm getMTerm] getName] in {CLK SE SI}} {
            continue
        }
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst && ![string match spare_* [[$other getInst] getName]]} {
                set farthest [expr {max($farthest, [distance [centre_of [$other getInst]] $place])}]
            }
        }
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            foreach other [$net getITerms] {
                if {[$other isInputSignal] && ![string match spare_* [[$other getInst] getName]]} {
                    set farthest [expr {max($farthest, [distance [centre_of [$other getInst]] $place])}]
                }
            }
        }
    }
    report_line [format "map %-14s %-6s %-28s %-16s anchor %6s um, farthest start pin %6s um" $name $kind \
        [$inst getName] $group [microns [distance $place $anchor]] [microns $farthest]]
}

report_line "registers without a complete, unused group within 60 um after the change: [bare_registers $used_groups]\
    (groups used: [join $used_groups {, }])"

# No start cell moves, and the nets whose pins changed lose their wires
foreach inst [$block getInsts] {
    set place [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    if {![dict exists $places_before [$inst getName]] || [dict get $places_before [$inst getName]] ne $place} {
        error "cell [$inst getName] moved or changed"
    }
}
global_route -start_incremental
set rerouted {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    if {![dict exists $nets_before [$net getName]] || [dict get $nets_before [$net getName]] ne [pin_list $net]} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        lappend rerouted [$net getName]
    }
}
report_line "nets new or changed: [llength $rerouted]"
foreach name [lsort $rerouted] {
    puts $report "  rerouted $name"
}
dict set flow::stage_figures eco_nets [llength $rerouted]
dict set flow::stage_figures eco_cells [expr {[llength $clamped_cells] / 5}]

# Routes of the changed nets
foreach {layers adjustment} $eco_layer_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
set congestion [file join $flow::build reports spare_eco.congestion.rpt]
file delete $congestion
global_route -end_incremental -congestion_report_file $congestion
flow::stop_on_overflow $congestion
set drc_report [file join $flow::build reports spare_eco.drc]
detailed_route -output_drc $drc_report -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -verbose 1 {*}$detailed_route_options
set violations [regexp -all -line {^violation type} [read [set channel [open $drc_report]]]]
close $channel
report_line "routing violations: $violations"
close $report
if {$violations > 0} {
    error "$violations routing violations left ($drc_report)"
}

flow::report_stage eco 0
flow::save_stage eco
