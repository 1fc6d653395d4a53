# Engine top clock structure: a trunk from the clk pin to one tap above each partition and one tap for each bank
# pair, two branches under each tap for the registers that the tap serves, and an early branch for each pair's
# macros
#
# The trunk rises from the south strip to the band's centre and spreads along the band in two levels. Each
# partition tap drives the partition's clock pin and the branches of the top registers that talk to that
# partition. Each pair tap drives the branches of the pair-channel registers and the branch of the pair's two
# macros, which is built after the register trees so that it can be timed against them. Under every tap one
# branch carries the clock gates and the other the registers on the ungated clock, and pads in each branch and at
# each gate bring all of them to one arrival.

set_wire_rc -clock -layer $clock_wire_layer

# Cells
set trunk_cell BUFx16f_ASAP7_75t_L
set riser_cell BUFx24_ASAP7_75t_L
set tap_cell BUFx12f_ASAP7_75t_L
set branch_cell BUFx12f_ASAP7_75t_L
set pad_cell BUFx4_ASAP7_75t_R
set fast_pad_cell BUFx4_ASAP7_75t_L
set store_cell BUFx8_ASAP7_75t_R
set gate_cell ICGx4_ASAP7_75t_L
set store_gate_cell ICGx8DC_ASAP7_75t_L
set tree_cells {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
# The tree builder's estimates on M5 read about a sixth under the routed tree's slew, so it aims well under the
# clock paths' limit of 60 ps (leaves at 70 ps at SS in top-41 with an aim of 60).
set tree_slew 45

# A hand-placed clock wire longer than this gets relay buffers on its way. At SS the clock paths' limit of 60 ps was
# broken by the riser's wires to the trunk's two halves (71 ps), a leaf node's wire to the pair tap at the store's
# end (70 ps) and an early buffer's wire to a gate 236 um away (243 ps at the pad there) in top-41.
set relay_length 80

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set row 0.27

# Places
# The clk pin is at the midpoint of the south edge. The band lies between the partitions' north edges and the
# store's south edge.
set pin_box [[$block findBTerm clk] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 / $units}]
set strip_y [expr {[$core yMin] / $units + 4 * $row}]
set partitions [concat [flow::instances_of fft_lane] [flow::instances_of paganin_filter]]
set banks [flow::instances_of fakeram_256x128]
set band_bottom [expr {[[[$block findInst [lindex $partitions 0]] getBBox] yMax] / $units}]
set band_top [expr {[[[$block findInst [lindex $banks 0]] getBBox] yMin] / $units}]
set band_y [expr {($band_bottom + $band_top) / 2}]

# Taps
# A partition tap stands just above the partition's clock pin, a pair tap at the centre of the pair's registers but
# no higher than the band's top, so that the trunk's wire to it stays in the band (top-43 relayed five pair taps in
# the channels and took the latest to 292 ps, past the taps' window),
# which the placer draws from the channel towards the band's centre.
set taps {}
foreach name $partitions {
    set inst [$block findInst $name]
    lassign [flow::pin_location [$inst findITerm clk]] x y
    dict set taps [flow::plain_name $inst] [dict create x $x y [expr {$band_bottom + 2 * $row}] partition $inst]
}
foreach name $banks {
    set inst [$block findInst $name]
    regexp {gen_pair\\\[(\d+)\\\].*gen_bank\\\[(\d+)\\\]} $name -> pair bank
    dict lappend pair_banks $pair $inst
}
dict for {pair insts} $pair_banks {
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
        if {[regexp "^u_store\\.gen_pair\\\[$pair\\\]\\.u_pair\\." [flow::plain_name $inst]]} {
            lassign [flow::location_of $inst] x y
            lappend xs $x
            lappend ys $y
        }
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {min([tcl::mathop::+ {*}$ys] / [llength $ys], $band_top - 2 * $row)}]
    dict set taps pair_$pair [dict create x $x y $y banks $insts]
}

# Trunk
# The riser carries the clock from a buffer at the pin to one at the band's centre. From there two buffers feed
# the west and east halves of the taps, and each of those two more, one for each half of its taps by position.
set root [flow::clock_buffer clk_root $trunk_cell $pin_x $strip_y [[$block findBTerm clk] getNet]]
set riser [flow::clock_buffer clk_riser $riser_cell $pin_x $band_y $root]

# A net that reaches a place over the relay length away goes through relay buffers spaced evenly on the way
proc relayed {name cell net from to length} {
    lassign $from x0 y0
    lassign $to x1 y1
    set steps [expr {int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / double($length)))}]
    for {set step 1} {$step < $steps} {incr step} {
        set share [expr {double($step) / $steps}]
        set net [flow::clock_buffer ${name}_$step $cell [expr {$x0 + $share * ($x1 - $x0)}] \
            [expr {$y0 + $share * ($y1 - $y0)}] $net]
    }
    return $net
}
set by_x [lsort -real -index 1 [lmap {name tap} $taps {list $name [dict get $tap x]}]]
set west [lmap entry $by_x {expr {[lindex $entry 1] < $pin_x ? [lindex $entry 0] : [continue]}}]
set east [lmap entry $by_x {expr {[lindex $entry 1] >= $pin_x ? [lindex $entry 0] : [continue]}}]
proc mean_x {taps names} {
    expr {[tcl::mathop::+ {*}[lmap name $names {dict get $taps $name x}]] / [llength $names]}
}
foreach side {west east} {
    set names [set $side]
    set half [expr {[llength $names] / 2}]
    set node_x [mean_x $taps $names]
    set input [relayed clk_relay_$side $trunk_cell $riser [list $pin_x $band_y] [list $node_x $band_y] $relay_length]
    set node [flow::clock_buffer clk_$side $trunk_cell $node_x $band_y $input]
    foreach part {0 1} group [list [lrange $names 0 [expr {$half - 1}]] [lrange $names $half end]] {
        set leaf_x [mean_x $taps $group]
        set input [relayed clk_relay_${side}_$part $trunk_cell $node [list $node_x $band_y] [list $leaf_x $band_y] \
            $relay_length]
        set leaf [flow::clock_buffer clk_${side}_$part $trunk_cell $leaf_x $band_y $input]
        foreach name $group {
            set tap [dict get $taps $name]
            set input [relayed clk_relay_tap_$name $tap_cell $leaf [list $leaf_x $band_y] \
                [list [dict get $tap x] [dict get $tap y]] $relay_length]
            set net [flow::clock_buffer clk_tap_$name $tap_cell [dict get $tap x] [dict get $tap y] $input]
            dict set taps $name net $net
        }
    }
}

# Partition clock pins hang on their taps
dict for {name tap} $taps {
    if {[dict exists $tap partition]} {
        flow::move_to_net [[dict get $tap partition] findITerm clk] [dict get $tap net]
    }
}

# Register branches
# Each tap feeds a gate branch buffer and a register branch buffer, whose nets the tree builder spreads over the
# tap's clock gates and ungated registers.
dict for {name tap} $taps {
    set x [dict get $tap x]
    set y [expr {[dict get $tap y] + 2 * $row}]
    dict set taps $name gates [flow::clock_buffer clk_gates_$name $branch_cell $x $y [dict get $tap net]]
    dict set taps $name registers [flow::clock_buffer clk_registers_$name $branch_cell $x $y [dict get $tap net]]
}

# Sinks of each tap
# A pair's registers go on its own tap. The input and per-destination registers of a lane, the per-destination
# and table registers of the filter, and the registers that take the filter's outputs (write path, output
# stage, log status) go on their partition's tap. Every other register, and every clock gate that is not named,
# goes on the nearest tap.
set rules {}
dict for {pair insts} $pair_banks {
    lappend rules pair_$pair "^u_store\\.gen_pair\\\[$pair\\\]\\."
}
foreach name [flow::instances_of fft_lane] index {0 1 2 3} {
    set bits [join [lmap offset {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} {expr {16 * $index + $offset}}] |]
    lappend rules $name "^u_feed\\.gen_lane\\\[$index\\\]\\." \
        $name "^u_feed\\.lane_(re|im)\\\[($bits)\\\]" \
        $name "^u_feed\\.lane_(valid|first)\\\[$index\\\]" \
        $name "^u_sequencer\\.lane_(advance|rst_n|inverse|round_even)\\\[$index\\\]"
}
set filter [flow::plain_name [$block findInst [flow::instances_of paganin_filter]]]
lappend rules $filter "^u_sequencer\\.filter_" $filter "^coef_(write|addr|wdata)_q" $filter "^u_write\\." \
    $filter "^u_output\\.(delay|gen_entry)" $filter "^log_err"

proc tap_by_rule {rules name} {
    foreach {tap pattern} $rules {
        if {[regexp $pattern $name]} {
            return $tap
        }
    }
    return ""
}

proc nearest_tap {taps inst} {
    lassign [flow::location_of $inst] x y
    set best ""
    dict for {name tap} $taps {
        set distance [expr {abs($x - [dict get $tap x]) + abs($y - [dict get $tap y])}]
        if {$best eq "" || $distance < $best_distance} {
            set best $name
            set best_distance $distance
        }
    }
    return $best
}

# Store macro gates
# Each store macro is clocked through a gate of its own. The gates leave the clock with the macros' pins and join
# their pair's store branch once the register trees stand.
set macro_gates {}
foreach name $banks {
    set gated [[[$block findInst $name] findITerm clk] getNet]
    set gate [[flow::driver_of $gated] getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} {
        error "store macro $name is clocked by [$gate getName], not by a clock gate"
    }
    dict set macro_gates $name $gate
    [$gate findITerm CLK] disconnect
}

# Clock gates first: a gate takes the tap of its own name, else that of its registers. A gate whose registers
# belong to several taps (the lane feed's data gate) is copied once for each further tap, so that every register
# hangs below its own tap.
set clk_net [$block findNet clk]
set sinks [lmap iterm [$clk_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
set moved 0
set copies 0
set copied_gates {}
foreach iterm $sinks {
    set inst [$iterm getInst]
    if {[$inst getName] in {clk_root}} {
        continue
    }
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set own [tap_by_rule $rules [flow::plain_name $inst]]
    set gated [[$inst findITerm GCLK] getNet]
    set by_tap {}
    foreach register [$gated getITerms] {
        if {[$register isInputSignal]} {
            dict lappend by_tap [tap_by_rule $rules [flow::plain_name [$register getInst]]] $register
        }
    }
    set named [lsearch -all -inline -not -exact [dict keys $by_tap] ""]
    if {$own ne ""} {
        set home $own
    } elseif {[llength $named] > 0} {
        set home [lindex $named 0]
    } else {
        set home [nearest_tap $taps $inst]
    }
    flow::move_to_net $iterm [dict get $taps $home gates]
    incr moved
    foreach tap $named {
        if {$tap eq $home} {
            continue
        }
        set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_$tap"]
        $copy setPlacementStatus PLACED
        foreach pin {ENA SE} {
            [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
        }
        [$copy findITerm CLK] connect [dict get $taps $tap gates]
        set copy_net [odb::dbNet_create $block "[$gated getName]_$tap"]
        $copy_net setSigType CLOCK
        [$copy findITerm GCLK] connect $copy_net
        foreach register [dict get $by_tap $tap] {
            flow::move_to_net $register $copy_net
        }
        lappend copied_gates $inst $copy
        incr copies
    }
}

# Registers on the ungated clock
foreach iterm $sinks {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$iterm getNet] ne $clk_net || [$master isBlock] || [string match ICG* [$master getName]]} {
        continue
    }
    if {[$inst getName] eq "clk_root"} {
        continue
    }
    set tap [tap_by_rule $rules [flow::plain_name $inst]]
    if {$tap eq ""} {
        set tap [nearest_tap $taps $inst]
    }
    flow::move_to_net $iterm [dict get $taps $tap registers]
    incr moved
}

# The store macros' gates left the clock above, until the register trees stand; the tree builder would otherwise
# put them on one macro tree of their own, timed apart from the registers that drive them.
set left [lmap iterm [$clk_net getITerms] {expr {[$iterm isInputSignal] ? [[$iterm getInst] getName] : [continue]}}]
if {$left ne "clk_root"} {
    error "the clk net still reaches [llength $left] pins besides the trunk: [lrange $left 0 9]"
}
puts "clock structure: [dict size $taps] taps, $moved sinks moved, $copies clock gates copied"

# Clock gates
# The wrappers' gates are the kit's smallest, which leaves the tree behind each gate a level deeper; each is
# sized up to a gate that drives its tree directly. A gate that was copied, and each copy, stands at the centre of
# its registers.
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        $inst swapMaster [[ord::get_db] findMaster $gate_cell]
    }
}
foreach inst $copied_gates {
    flow::place_at_loads $inst
}

# A store macro's clock pin is 25 fF, on which the register trees' gate gave 85 ps at SS (top-41).
foreach gate [dict values $macro_gates] {
    $gate swapMaster [[ord::get_db] findMaster $store_gate_cell]
}

# APB registers
# A pclk register that placement left above the south strip goes back into the strip at its own x. Two of them in
# the band gave the whole pclk tree a third level and took its insertion from about 50 to 78 ps (top-30), and 41
# took it to 102 ps in a later trial. Their data come from the band and their outputs go to the APB pins in either
# case, so the move only shifts a wire from one side of the register to the other.
set strip_top [expr {[$core yMin] / $units + $strip_height}]
foreach iterm [[[$block findBTerm pclk] getNet] getITerms] {
    set inst [$iterm getInst]
    lassign [flow::location_of $inst] x y
    if {$y > $strip_top} {
        $inst setLocation [flow::dbu $x] [flow::dbu $strip_y]
    }
}

# Hand-placed cells stand on legal sites before the trees are built around them
detailed_placement

# Register trees
# The tree builder spreads each branch net and each gated net behind it over their sinks, and builds the APB
# clock's tree from its pin. The trunk, taps and branch buffers stay as placed.
set tree_nets {}
dict for {name tap} $taps {
    lappend tree_nets [dict get $tap gates] [dict get $tap registers]
}
set macro_gate_names [lmap gate [dict values $macro_gates] {$gate getName}]
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [$inst getName] ni $macro_gate_names} {
        lappend tree_nets [[$inst findITerm GCLK] getNet]
    }
}
lappend tree_nets [[$block findBTerm pclk] getNet]
set tree_names [lmap net $tree_nets {$net getName}]
clock_tree_synthesis -clk_nets $tree_names -buf_list $tree_cells -root_buf [lindex $tree_cells end] \
    -max_slew $tree_slew -apply_ndr none
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Relays between the branch buffers and the roots of their trees
# The tree builder puts the root of a branch's tree among its sinks, which may lie far from the branch buffer by
# the tap: two such wires of the lane 2 tap read 65 and 70 ps at SS in top-43. The pads set after this take back
# the relays' delay.
dict for {name tap} $taps {
    foreach kind {gates registers} {
        set net [dict get $tap $kind]
        set from [flow::location_of [[flow::driver_of $net] getInst]]
        set count 0
        foreach iterm [flow::clock_loads $net] {
            set relay [relayed clk_relay_${kind}_${name}_[incr count] $branch_cell $net $from \
                [flow::location_of [$iterm getInst]] $relay_length]
            if {$relay ne $net} {
                flow::move_to_net $iterm $relay
            }
        }
    }
}
detailed_placement
estimate_parasitics -placement

# Pads
# A pad is a small buffer put in ahead of a pin. Pads go in one at a time while each brings the measured mean
# arrival of the sinks behind the pin nearer its aim; then, one pad at a time, the faster flavour of the pad cell
# takes back what the last pad overshot.
proc pad_to_aim {label aim measure pin_of pad_cell fast_cell} {
    set start [{*}$measure]
    set mean $start
    set pads {}
    while {$mean < $aim && [llength $pads] < 24} {
        set pad [flow::pad_in_front clk_pad_[string range $label 4 end]_[llength $pads] $pad_cell [{*}$pin_of]]
        detailed_placement
        estimate_parasitics -placement
        set padded [{*}$measure]
        if {abs($padded - $aim) >= abs($mean - $aim)} {
            flow::remove_pad $pad
            detailed_placement
            estimate_parasitics -placement
            break
        }
        lappend pads $pad
        set mean $padded
    }
    foreach pad $pads {
        if {$mean - $aim < 3} {
            break
        }
        $pad swapMaster [[ord::get_db] findMaster $fast_cell]
        set faster [{*}$measure]
        if {abs($faster - $aim) < abs($mean - $aim)} {
            set mean $faster
        } else {
            $pad swapMaster [[ord::get_db] findMaster $pad_cell]
            break
        }
    }
    puts [format "%s: %.1f ps, %d pads, %.1f ps (aim %.1f)" $label $start [llength $pads] $mean $aim]
    return $mean
}
proc mean_of {pins} {
    return [dict get [flow::arrival_figures $pins slow] mean]
}
proc mean_behind {net} {
    return [mean_of [flow::clock_sinks $net]]
}

# Trunk delay
set tap_pins [lmap name [dict keys $taps] {expr {"clk_tap_$name/Y"}}]
pad_to_aim clk_trunk [expr {$tap_aim / $extraction_scale}] [list mean_of $tap_pins] \
    [list [$block findInst clk_riser] findITerm A] $pad_cell $fast_pad_cell

# Branch delays
# A gate whose registers the gate branch reaches only after the tap's aim (a gate in the band whose registers lie
# in the south strip, below the partitions) is taken off the branch and fed by an early buffer beside the tap. That
# buffer keeps the gates' wires off the tap's own net, which also drives a partition's clock pin: in one trial two
# input-stage gates hung on the filter's tap took its pin's slew from 11 to 19 ps and the filter's own insertion
# 2.3 ps past its window. Under each tap the gates are then brought level with the latest of them, or with the
# tap's aim if that comes first, each by pads at its clock pin; the gate branch and the register branch are then
# padded to the aim. A gate on the early buffer misses the gate branch's pads, so it is padded to the aim itself:
# levelled with the others, the output stage's gate stood 56 ps early at SS and its registers launched the output
# stream 62 ps before the port budgets' reference at FF, which took about 600 hold buffers (top-33).
dict for {name tap} $taps {
    set aim [expr {([dict exists $tap banks] ? $pair_aim : $register_aim) / $extraction_scale}]
    set early ""
    foreach gate [flow::clock_gates_behind [dict get $tap gates]] {
        set late [mean_behind [[$gate findITerm GCLK] getNet]]
        if {$late > $aim} {
            if {$early eq ""} {
                set early [flow::clock_buffer clk_early_$name $branch_cell [dict get $tap x] \
                    [expr {[dict get $tap y] + 4 * $row}] [dict get $tap net]]
            }
            flow::move_to_net [$gate findITerm CLK] $early
            puts [format "%s: %.1f ps behind the gate branch, fed by its tap's early buffer" [$gate getName] $late]
        }
    }
    if {$early ne ""} {
        set loads [flow::clock_loads $early]
        set xs [lmap iterm $loads {lindex [flow::location_of [$iterm getInst]] 0}]
        set ys [lmap iterm $loads {lindex [flow::location_of [$iterm getInst]] 1}]
        set far [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
        set near [flow::location_of [[flow::driver_of $early] getInst]]
        set relay [relayed clk_relay_early_$name $branch_cell $early $near $far $relay_length]
        if {$relay ne $early} {
            foreach iterm $loads {
                flow::move_to_net $iterm $relay
            }
        }
    }
    set gates [flow::clock_gates_behind [dict get $tap gates]]
    set early_gates {}
    if {$early ne ""} {
        set early_gates [flow::clock_gates_behind $early]
        lappend gates {*}$early_gates
    }
    set latest 0
    foreach gate $gates {
        if {$gate in $early_gates} {
            continue
        }
        set latest [expr {max($latest, [mean_behind [[$gate findITerm GCLK] getNet]])}]
    }
    set level [expr {min($latest, $aim)}]
    foreach gate $gates {
        set gate_aim [expr {$gate in $early_gates ? $aim : $level}]
        pad_to_aim clk_gate_[string map {\\ {} [ _ ] _ . _} [$gate getName]] $gate_aim \
            [list mean_behind [[$gate findITerm GCLK] getNet]] [list $gate findITerm CLK] $pad_cell $fast_pad_cell
    }
    if {[llength $gates] > 0} {
        pad_to_aim clk_gates_$name $aim [list mean_behind [dict get $tap gates]] \
            [list [$block findInst clk_gates_$name] findITerm A] $pad_cell $fast_pad_cell
    }
    pad_to_aim clk_registers_$name $aim [list mean_behind [dict get $tap registers]] \
        [list [$block findInst clk_registers_$name] findITerm A] $pad_cell $fast_pad_cell
}

# Store branches
# Each pair's two macro gates hang on one buffer at the north end of the channel, each gate beside its macro's
# clock pin, and pads between the tap and that buffer give the pins their lead over the pair's registers.
dict for {name tap} $taps {
    if {![dict exists $tap banks]} {
        continue
    }
    set insts [dict get $tap banks]
    set pins [lmap inst $insts {flow::pin_location [$inst findITerm clk]}]
    set x [expr {([lindex $pins 0 0] + [lindex $pins 1 0]) / 2}]
    set y [expr {[lindex $pins 0 1] - 2 * $row}]
    set store [flow::clock_buffer clk_store_$name $store_cell $x $y [dict get $tap net]]
    foreach inst $insts {
        set gate [dict get $macro_gates [$inst getName]]
        lassign [flow::pin_location [$inst findITerm clk]] pin_x pin_y
        $gate setLocation [flow::dbu [expr {($pin_x + $x) / 2}]] [flow::dbu [expr {$pin_y - 4 * $row}]]
        $gate setPlacementStatus PLACED
        [$gate findITerm CLK] connect $store
    }
    set registers {}
    foreach pin [flow::clock_sinks [dict get $tap net]] {
        if {[tap_by_rule $rules [string map {\\ {}} $pin]] eq $name} {
            lappend registers $pin
        }
    }
    set aim [expr {[mean_of $registers] - $store_lead / $extraction_scale}]
    pad_to_aim clk_store_$name $aim [list mean_of [lmap inst $insts {expr {"[$inst getName]/clk"}}]] \
        [list [$block findInst clk_store_$name] findITerm A] $pad_cell $fast_pad_cell
}

# Hand-placed clock cells and their nets stay as they are through repair
foreach inst $::flow::clock_cells {
    set_dont_touch [get_cells [flow::plain_name $inst]]
    set_dont_touch [get_nets [[[$inst findITerm Y] getNet] getName]]
}
foreach gate [dict values $macro_gates] {
    set_dont_touch [get_cells [flow::plain_name $gate]]
    set_dont_touch [get_nets [string map {\\ {}} [[[$gate findITerm GCLK] getNet] getName]]]
}
