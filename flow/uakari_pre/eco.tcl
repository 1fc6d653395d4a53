# Engine top ECO on the routed database: the last trim of the clock pads on extracted wires, then repair of what
# the routes left

source [file join $flow::root flow lib scan.tcl]
source [file join $flow::root flow lib top_clock.tcl]
set flow::clock_cells {}

# Margins on the extracted wires
# The repaired nets are routed again after the repair, which took up to 15 ps back from setup in a trial, so setup
# keeps 20 ps in hand here, and hold repair may spend setup slack only down to 15 ps. The ECO reads the same
# parasitics as sign-off, whose hold this stage's timer matched to 0.01 ps on top-28. Routing the repair's buffers
# and the trimmed clock nets, and extracting them, took 3 ps of hold back from the repair's figure in top-28 and
# 5.9 ps in top-41 (lane feed data, +5.2 to -0.7 ps at sign-off), so hold keeps 10 ps in hand.
set eco_setup_margin 20
set eco_hold_margin 10
set eco_hold_setup_margin 15

# Clock-path slew on the extracted wires
# The tree builder's estimate of a long wire reads well under the routed one. In top-45 four nets of its trees, 83 to
# 116 um from driver to farthest load, reached 59 to 70 ps at SS against the clocking limit of 60 ps, although the
# builder aimed at 45. A load over the aim whose wire adds at least 10 ps to the driver's own output slew goes behind
# a relay buffer halfway from the driver, with the other such loads on the same side of it, and the pad trims after
# it take back the relays' delay. Where the driver's output is slow already, a relay only moves the slow edge to its
# own input: on a store pair's register gate in a trial, which also took the pair's macro pins 2 ps past their
# window. The aim leaves 8 ps for the routing and extraction of the changed nets.
set clock_slew_aim 52
set clock_wire_slew 10
set relay_cell BUFx12f_ASAP7_75t_L

proc relay_slow_clock_loads {aim wire_share cell} {
    set block [ord::get_db_block]
    set made 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
            continue
        }
        set driver [flow::driver_of $net]
        if {$driver eq "NULL" || [[[$driver getInst] getMaster] getType] eq "BLOCK"} {
            continue
        }
        lassign [flow::location_of [$driver getInst]] x0 y0
        set output [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
        set driven [tcl::mathfunc::max [get_property $output slew_max_rise] [get_property $output slew_max_fall]]
        set sides {}
        foreach iterm [flow::clock_loads $net] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] getType] eq "BLOCK"} {
                continue
            }
            set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
            set slew [tcl::mathfunc::max [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
            lassign [flow::location_of $inst] x y
            set dx [expr {$x - $x0}]
            set dy [expr {$y - $y0}]
            # A load beside the driver only shares its output slew, which falls once the far loads have left
            if {$slew <= $aim || $slew - $driven < $wire_share || abs($dx) + abs($dy) < 20} {
                continue
            }
            set side [expr {abs($dx) >= abs($dy) ? ($dx < 0 ? "west" : "east") : ($dy < 0 ? "south" : "north")}]
            dict lappend sides $side [list $iterm $x $y]
        }
        dict for {side loads} $sides {
            set xs [lmap load $loads {lindex $load 1}]
            set ys [lmap load $loads {lindex $load 2}]
            set x [expr {($x0 + [tcl::mathop::+ {*}$xs] / [llength $xs]) / 2}]
            set y [expr {($y0 + [tcl::mathop::+ {*}$ys] / [llength $ys]) / 2}]
            set held [$net isDoNotTouch]
            $net setDoNotTouch 0
            set relayed [flow::clock_buffer clk_relay_slew_[incr made] $cell $x $y $net]
            $net setDoNotTouch $held
            foreach load $loads {
                flow::move_to_net [lindex $load 0] $relayed
            }
            [lindex $::flow::clock_cells end] setDoNotTouch 1
            $relayed setDoNotTouch 1
            puts "relay clk_relay_slew_$made on [$net getName]: [llength $loads] loads to the $side"
        }
    }
    return $made
}

# Pad flavours, from the fastest to the slowest; they share one footprint, so a swap moves no wire
set pad_flavours {BUFx4_ASAP7_75t_SL BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_R}

proc pads_of {label} {
    set pads {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp "^clk_pad_${label}_(\\d+)$" [$inst getName] -> index]} {
            lappend pads [list $index $inst]
        }
    }
    return [lmap entry [lsort -integer -index 0 $pads] {lindex $entry 1}]
}

proc mean_of {pins} {
    return [dict get [flow::arrival_figures $pins slow] mean]
}

# Trims a chain of pads one step at a time while each step brings the mean arrival of the chain's sinks nearer its
# aim: a pad goes to the next faster or slower flavour, or, where every pad already has the flavour asked for, a
# pad of the fastest flavour goes in or the last pad comes out. The chain of a pair's capture gate takes no later
# step that ends more than 3 ps past the aim. Its registers follow the macros, so only the top registers' late edge
# of 530 ps binds them, and a gated tree's last leaves come well after its mean. In top-28c one such step took pair
# 0's capture registers from 484.2 to 505.5 ps against an aim of 497, and one leaf of them to 540.8 ps in the flat
# check on sign-off's extraction. The pair-channel registers keep the plain rule, since their window starts at 495
# ps (top-28d). The pads are held against repair and are let go for their own edit alone. A net whose pins change
# loses its extracted parasitics until the final stage extracts it again, so a step that adds or removes a pad is
# timed on estimated wires for that net.
proc swap_pad {pad master} {
    $pad setDoNotTouch 0
    $pad swapMaster [[ord::get_db] findMaster $master]
    $pad setDoNotTouch 1
}

proc trim_chain {label aim measure pin_of flavours {latest ""}} {
    set start [{*}$measure]
    set mean $start
    set steps 0
    while {abs($mean - $aim) > 3 && $steps < 16} {
        set pads [pads_of $label]
        set step [expr {$mean > $aim ? -1 : 1}]
        set candidate ""
        foreach pad $pads {
            set index [lsearch -exact $flavours [[$pad getMaster] getName]]
            if {$index + $step >= 0 && $index + $step < [llength $flavours]} {
                set candidate $pad
                break
            }
        }
        if {$candidate ne ""} {
            set before [[$candidate getMaster] getName]
            swap_pad $candidate [lindex $flavours [expr {[lsearch -exact $flavours $before] + $step}]]
            set undo [list swap_pad $candidate $before]
        } elseif {$step > 0} {
            set pad [flow::pad_in_front clk_pad_${label}_[llength $pads] [lindex $flavours 0] [{*}$pin_of]]
            set undo [list flow::remove_pad $pad]
        } elseif {[llength $pads] > 0} {
            set last [lindex $pads end]
            set master [[$last getMaster] getName]
            set driven [lindex [flow::clock_loads [[$last findITerm Y] getNet]] 0]
            flow::remove_pad $last
            set undo [list restore_pad $label [llength $pads] $master $driven]
        } else {
            break
        }
        set trimmed [{*}$measure]
        if {abs($trimmed - $aim) >= abs($mean - $aim) || ($latest ne "" && $trimmed > max($mean, $latest))} {
            {*}$undo
            break
        }
        set mean $trimmed
        incr steps
    }
    puts [format "trim %s: %.1f ps, %d steps, %d pads, %.1f ps (aim %.1f)" $label $start $steps \
        [llength [pads_of $label]] $mean $aim]
}

proc restore_pad {label count master driven} {
    flow::pad_in_front clk_pad_${label}_[expr {$count - 1}] $master $driven
}

# Buffers of the tree behind a clock gate, level by level from the gate's output
proc subtree_levels {gate} {
    set levels {}
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets] > 0} {
        set buffers {}
        set next {}
        foreach net $nets {
            foreach iterm [flow::clock_loads $net] {
                set inst [$iterm getInst]
                if {[string match BUF* [[$inst getMaster] getName]]} {
                    lappend buffers $inst
                    lappend next [[$inst findITerm Y] getNet]
                }
            }
        }
        if {[llength $buffers] == 0} {
            break
        }
        lappend levels $buffers
        set nets $next
    }
    return $levels
}

# A gate whose registers stay late once its pads are gone: the tree builder gave some gated trees a level more than
# others, and a gate placed away from its registers adds a long wire to that. The buffers of such a tree go to the
# SLVT flavour of the same footprint, a level at a time from the leaves, while each step brings the registers'
# mean nearer the aim. Setup and hold repair follow on the changed tree.
proc speed_subtree {gate aim} {
    set sinks [flow::clock_sinks [[$gate findITerm GCLK] getNet]]
    set start [mean_of $sinks]
    set mean $start
    set swapped 0
    foreach level [lreverse [subtree_levels $gate]] {
        if {$mean - $aim <= 3} {
            break
        }
        set before [lmap inst $level {[$inst getMaster] getName}]
        foreach inst $level master $before {
            regsub {_ASAP7_75t_(R|L)$} $master {_ASAP7_75t_SL} faster
            if {$faster ne $master} {
                $inst swapMaster [[ord::get_db] findMaster $faster]
            }
        }
        set trimmed [mean_of $sinks]
        if {abs($trimmed - $aim) >= abs($mean - $aim)} {
            foreach inst $level master $before {
                $inst swapMaster [[ord::get_db] findMaster $master]
            }
            break
        }
        set mean $trimmed
        incr swapped [llength $level]
    }
    puts [format "speed %s: %.1f ps, %d buffers to SLVT, %.1f ps (aim %.1f)" [$gate getName] $start $swapped $mean \
        $aim]
}

# Splits each net of an enable tree that later stages left with more than the fanout. The clock stage's gate clones
# and repair's buffers join the tree's nets as loads. Each net keeps its first loads in serpentine order, and the
# rest go to a new buffer beside them, fed from the same parent net, which may then need a split of its own.
proc flow::split_enable_nets {port fanout buffer_master} {
    set made 0
    for {set round 0} {$round < 4} {incr round} {
        set split [flow::split_enable_round $port $fanout $buffer_master]
        if {$split == 0} {
            break
        }
        incr made $split
    }
    return $made
}

proc flow::split_enable_round {port fanout buffer_master} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer_master]
    set made 0
    foreach net [$block getNets] {
        if {![string match "${port}_tree_*" [$net getName]]} {
            continue
        }
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] <= $fanout} {
            continue
        }
        set driver [flow::driver_of $net]
        set parent [[[$driver getInst] findITerm A] getNet]
        set by_inst {}
        foreach pin $loads {
            dict lappend by_inst [$pin getInst] $pin
        }
        set ordered {}
        foreach inst [flow::serpentine [dict keys $by_inst]] {
            lappend ordered {*}[dict get $by_inst $inst]
        }
        set moved [lrange $ordered $fanout end]
        set name "[$net getName]_split"
        set split [odb::dbNet_create $block $name]
        set buffer [odb::dbInst_create $block $master "${name}_buffer"]
        set sum_x 0
        set sum_y 0
        $net setDoNotTouch 0
        foreach pin $moved {
            # A load may be a tree buffer of its own, which is kept from repair
            set load [$pin getInst]
            set kept [$load isDoNotTouch]
            $load setDoNotTouch 0
            $pin disconnect
            $pin connect $split
            $load setDoNotTouch $kept
            lassign [flow::centre [$pin getInst]] x y
            incr sum_x $x
            incr sum_y $y
        }
        $net setDoNotTouch 1
        $parent setDoNotTouch 0
        [$buffer findITerm A] connect $parent
        $parent setDoNotTouch 1
        [$buffer findITerm Y] connect $split
        $buffer setLocation [expr {$sum_x / [llength $moved]}] [expr {$sum_y / [llength $moved]}]
        $buffer setPlacementStatus PLACED
        $buffer setDoNotTouch 1
        $split setDoNotTouch 1
        puts "split [$net getName]: [llength $moved] of [llength $loads] loads to $name"
        incr made
    }
    return $made
}

proc eco_edits {} {
    global tap_aim register_aim pair_aim store_lead pad_flavours eco_setup_margin eco_hold_margin \
        eco_hold_setup_margin hold_options test_fanout test_buffer
    set block [ord::get_db_block]

    # Test enable trees back to their fanout
    foreach port {scan_en test_mode} {
        flow::split_enable_nets $port $test_fanout $test_buffer
    }

    # Nets behind test_mode and scan_en
    # Both modes hold test_mode constant, so this timer sees no edge on the nets behind it and no repair buffers them,
    # while sign-off still measures their slew: in top-31 one inverter drove the three reset synchronizers' test
    # selects, in the band and in the south strip, at 0.43 ns against the limit of 0.32 ns. The scan enable trees
    # are held the same way, and in top-37 one of their nets reached nine scan enables at 0.34 ns. Their slew and
    # load are repaired with the case analysis and the trees' hold lifted for the moment.
    set held {}
    foreach object [concat [$block getNets] [$block getInsts]] {
        set name [$object getName]
        if {([string match scan_en_tree_* $name] || [string match test_mode_tree_* $name]) && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend held $object
        }
    }
    unset_case_analysis [get_ports {scan_en test_mode}]
    repair_design
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    foreach object $held {
        $object setDoNotTouch 1
    }

    # Clock loads over the slew aim
    global clock_slew_aim clock_wire_slew relay_cell
    relay_slow_clock_loads $clock_slew_aim $clock_wire_slew $relay_cell

    # Trunk
    set tap_pins {}
    set taps {}
    foreach inst [$block getInsts] {
        if {[regexp {^clk_tap_(.*)$} [$inst getName] -> tap]} {
            lappend tap_pins "[$inst getName]/Y"
            lappend taps $tap
        }
    }
    trim_chain trunk $tap_aim [list mean_of $tap_pins] [list [$block findInst clk_riser] findITerm A] $pad_flavours

    # Branches, gates and store of each tap
    foreach tap $taps {
        set aim [expr {[string match pair_* $tap] ? $pair_aim : $register_aim}]
        set gates [[[$block findInst clk_gates_$tap] findITerm Y] getNet]
        set registers [[[$block findInst clk_registers_$tap] findITerm Y] getNet]
        trim_chain gates_$tap $aim [list mean_of [flow::clock_sinks $gates]] \
            [list [$block findInst clk_gates_$tap] findITerm A] $pad_flavours
        set tap_net [[[$block findInst clk_tap_$tap] findITerm Y] getNet]
        foreach gate [flow::clock_gates_behind $tap_net] {
            # The store macros' gates have no registers behind them and follow the store branch below
            if {[llength [flow::clock_sinks [[$gate findITerm GCLK] getNet]]] == 0} {
                continue
            }
            set label gate_[string map {\\ {} [ _ ] _ . _} [$gate getName]]
            set latest [expr {[string match *u_capture_gate* [$gate getName]] ? $aim + 3 : ""}]
            trim_chain $label $aim [list mean_of [flow::clock_sinks [[$gate findITerm GCLK] getNet]]] \
                [list $gate findITerm CLK] $pad_flavours $latest
            if {[llength [pads_of $label]] == 0} {
                speed_subtree $gate $aim
            }
        }
        trim_chain registers_$tap $aim [list mean_of [flow::clock_sinks $registers]] \
            [list [$block findInst clk_registers_$tap] findITerm A] $pad_flavours
        if {[regexp {^pair_(\d+)$} $tap -> pair]} {
            set own {}
            foreach pin [flow::clock_sinks $tap_net] {
                if {[regexp "^u_store\\.gen_pair\\\[$pair\\\]\\." [string map {\\ {}} $pin]]} {
                    lappend own $pin
                }
            }
            set macros {}
            foreach gate [flow::clock_loads [[[$block findInst clk_store_$tap] findITerm Y] getNet]] {
                foreach iterm [flow::clock_loads [[[$gate getInst] findITerm GCLK] getNet]] {
                    lappend macros "[[$iterm getInst] getName]/clk"
                }
            }
            trim_chain store_$tap [expr {[mean_of $own] - $store_lead}] [list mean_of $macros] \
                [list [$block findInst clk_store_$tap] findITerm A] $pad_flavours
        }
    }
    flow::report_clock_structure eco_trim

    # Last violations: hold in both modes, then setup, then hold again for what setup repair took
    # The router takes back a setup repair that lowers hold slack where hold still misses. From a clean checkout the
    # routed top missed setup by 21 ps and hold by 6 ps at FF; setup repair reached +20.6 ps and was taken back for
    # the hold it cost (run top-23). With hold repaired first, the same setup repair stands (top-24).
    flow::add_shift_scenes [file join $flow::build eco_start.spef]
    flow::repair_hold $eco_hold_margin $eco_hold_setup_margin {*}$hold_options
    repair_timing -setup -setup_margin $eco_setup_margin
    flow::repair_hold $eco_hold_margin $eco_hold_setup_margin {*}$hold_options
}
