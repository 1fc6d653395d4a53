# Top scan chains stitched again by clock branch once the clock structure stands, with lock-up latches

# Shift hold margin
# A hop from one scan flop's QN to the next one's SI holds in the shift mode while the capture clock comes no more
# than this much after the launch clock, nominal at FF. SDFHx1's clock to QN at FF is about 41 ps with a 20 ps
# clock slew and 1.4 fF on QN, 39 ps with the early derate of 0.95. The SI hold time at such slews is up to 9 ps,
# the shift mode's hold uncertainty is 8 ps and the ECO's hold repair works to a margin of 5 ps, which leaves
# 17 ps between flops on one clock net. Between clock nets the derates of 0.95 and 1.05 also act on each side's
# path below the point that the two share, some 120 ps at FF below a tap, so such a hop keeps about 5 ps. Every
# hop is held to that.
set shift_hold_margin 5.0
set lockup_cell DLLx1_ASAP7_75t_R

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
estimate_parasitics -placement

# Branch of each clock net: the tap that it hangs below, or the clock port for the APB clock
proc scan_branch_of {net} {
    global scan_branch_cache
    if {[info exists scan_branch_cache($net)]} {
        return $scan_branch_cache($net)
    }
    set branch ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set branch [$bterm getName]
        }
    }
    if {$branch eq ""} {
        set driver [flow::driver_of $net]
        if {$driver ne "NULL"} {
            set inst [$driver getInst]
            if {[regexp {^clk_tap_(.+)$} [$inst getName] -> tap]} {
                set branch $tap
            } else {
                foreach pin {CLK A} {
                    set input [$inst findITerm $pin]
                    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                        set branch [scan_branch_of [$input getNet]]
                        break
                    }
                }
            }
        }
    }
    set scan_branch_cache($net) $branch
    return $branch
}

proc scan_arrival {inst} {
    global scan_arrival_cache
    if {![info exists scan_arrival_cache($inst)]} {
        set scan_arrival_cache($inst) [flow::nominal_arrival "[$inst getName]/CLK" fast]
    }
    return $scan_arrival_cache($inst)
}

# Flops of each chain
# Chain 2 takes the pclk flops. Chains 0 and 1 take the clk flops by branch: the taps in order of position, west
# to east, until half the flops are taken. The tap at the cut gives its west leaf groups to chain 0 and the rest to
# chain 1, so that one tap at most is shared and no leaf group. Synchronizer second stages are set aside and follow
# their first stages.
set seconds {}
set flops_of_clock {clk {} pclk {}}
# Spare flops (spare_*) stay off the chains until a metal-only change takes one.
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
        continue
    }
    if {[string match $synchronizer_first_stage [$inst getName]]} {
        lappend seconds [flow::second_stage_of $inst]
    }
}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]
            || [lsearch -exact $seconds $inst] >= 0} {
        continue
    }
    dict lappend flops_of_clock [flow::clock_port_of $inst] $inst
}

set by_branch {}
foreach inst [dict get $flops_of_clock clk] {
    set branch [scan_branch_of [[$inst findITerm CLK] getNet]]
    if {$branch eq "" || $branch eq "clk"} {
        error "scan flop [$inst getName] hangs below no tap"
    }
    dict lappend by_branch $branch $inst
}
set tap_places {}
dict for {branch insts} $by_branch {
    lassign [flow::location_of [$block findInst clk_tap_$branch]] x y
    lappend tap_places [list $branch $x]
}
set half [expr {[llength [dict get $flops_of_clock clk]] / 2}]
set chain_branches {west {} east {}}
set taken 0
foreach tap [lsort -real -index 1 $tap_places] {
    set branch [lindex $tap 0]
    set insts [dict get $by_branch $branch]
    if {$taken >= $half} {
        dict lappend chain_branches east [list $branch $insts]
    } elseif {$taken + [llength $insts] <= $half} {
        dict lappend chain_branches west [list $branch $insts]
    } else {
        set groups {}
        foreach inst $insts {
            dict lappend groups [[$inst findITerm CLK] getNet] $inst
        }
        set by_x {}
        dict for {net members} $groups {
            set xs [lmap inst $members {lindex [flow::centre $inst] 0}]
            lappend by_x [list $net [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]]
        }
        set west {}
        set east {}
        foreach entry [lsort -real -index 1 $by_x] {
            set members [dict get $groups [lindex $entry 0]]
            if {$taken < $half} {
                lappend west {*}$members
                incr taken [llength $members]
            } else {
                lappend east {*}$members
            }
        }
        dict lappend chain_branches west [list $branch $west]
        dict lappend chain_branches east [list $branch $east]
        continue
    }
    incr taken [llength $insts]
}

# Order within a branch
# The branch's leaf groups (the flops on one clock net) go from the latest mean arrival to the earliest, so that
# every hop between groups passes to an earlier or equal clock. Groups whose means lie within one margin of the
# band's first are one band, taken in order of place from where the chain stands; within a group the flops follow
# a serpentine, entered from its nearer end.
proc scan_distance {from to} {
    lassign [flow::centre $from] x1 y1
    lassign [flow::centre $to] x2 y2
    return [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
}

proc scan_order_branch {insts from margin} {
    set groups {}
    foreach inst $insts {
        dict lappend groups [[$inst findITerm CLK] getNet] $inst
    }
    set means {}
    dict for {net members} $groups {
        set times [lmap inst $members {scan_arrival $inst}]
        lappend means [list $net [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
    }
    set means [lsort -real -decreasing -index 1 $means]
    set ordered {}
    while {[llength $means] > 0} {
        set top [lindex $means 0 1]
        set band [lmap entry $means {expr {[lindex $entry 1] >= $top - $margin ? [lindex $entry 0] : [continue]}}]
        set means [lrange $means [llength $band] end]
        while {[llength $band] > 0} {
            set best 0
            if {$from ne ""} {
                set nearest ""
                foreach net $band index [lsearch -all $band *] {
                    foreach inst [dict get $groups $net] {
                        set far [scan_distance $from $inst]
                        if {$nearest eq "" || $far < $nearest} {
                            set nearest $far
                            set best $index
                        }
                    }
                }
            }
            set net [lindex $band $best]
            set band [lreplace $band $best $best]
            set members [flow::serpentine [dict get $groups $net] west]
            if {$from ne ""
                    && [scan_distance $from [lindex $members end]] < [scan_distance $from [lindex $members 0]]} {
                set members [lreverse $members]
            }
            lappend ordered {*}$members
            set from [lindex $ordered end]
        }
    }
    return $ordered
}

# Chains
set report [open [file join $flow::build reports scan.chains] w]
set stitched {}
set lockups 0
foreach chain $scan_chains {
    lassign $chain clock part scan_in scan_out
    if {$clock eq "pclk"} {
        set branches [list [list pclk [dict get $flops_of_clock pclk]]]
    } else {
        set branches [dict get $chain_branches $part]
    }
    set ordered {}
    set from ""
    foreach entry $branches {
        lassign $entry branch insts
        lappend ordered {*}[scan_order_branch $insts $from $shift_hold_margin]
        set from [lindex $ordered end]
    }
    set ordered [flow::keep_synchronizers_together $ordered $synchronizer_first_stage]
    if {[llength $ordered] == 0} {
        error "chain $scan_in has no flops on clock $clock"
    }

    # Old scan wiring: the nets on the scan inputs, whose repair buffers may drive nothing once the chain moves
    set old_nets {}
    foreach inst $ordered {
        set net [[$inst findITerm SI] getNet]
        if {$net ne "NULL"} {
            lappend old_nets $net
        }
    }
    set port_driver [flow::driver_of [flow::port_net $scan_out]]
    if {$port_driver ne "NULL" && [[$port_driver getInst] findITerm A] ne "NULL"} {
        lappend old_nets [[[$port_driver getInst] findITerm A] getNet]
    }
    flow::stitch_chain $ordered $scan_in $scan_out $scan_buffer

    # Lock-up latches
    # A latch goes in where the capture clock comes later than the launch clock by more than the margin. It is
    # open while the launch clock is low, so the next flop takes the bit half a shift period after it left and in
    # the same cycle as without the latch. It never follows a synchronizer's first stage, whose output must reach
    # its own second stage alone; such a hop is listed for hold repair.
    set latches {}
    set length 0
    set times [lmap inst $ordered {scan_arrival $inst}]
    foreach launch [lrange $ordered 0 end-1] capture [lrange $ordered 1 end] \
            early [lrange $times 0 end-1] late [lrange $times 1 end] {
        set length [expr {$length + [scan_distance $launch $capture]}]
        set skew [expr {$late - $early}]
        if {$skew <= $shift_hold_margin} {
            continue
        }
        if {[string match $synchronizer_first_stage [$launch getName]]} {
            puts [format "scan hop %s to %s: capture %.1f ps later, left to hold repair" \
                [$launch getName] [$capture getName] $skew]
            continue
        }
        set name "scan_lockup_[regexp -inline {\d+} $scan_in]_[llength $latches]"
        set latch [odb::dbInst_create $block [[ord::get_db] findMaster $lockup_cell] $name]
        set si [$capture findITerm SI]
        [$latch findITerm D] connect [$si getNet]
        set clock_net [[$launch findITerm CLK] getNet]
        set held [$clock_net isDoNotTouch]
        $clock_net setDoNotTouch 0
        [$latch findITerm CLK] connect $clock_net
        $clock_net setDoNotTouch $held
        set output [odb::dbNet_create $block ${name}_q]
        [$latch findITerm Q] connect $output
        $si disconnect
        $si connect $output
        lassign [flow::centre $launch] x y
        $latch setLocation $x $y
        $latch setPlacementStatus PLACED
        lappend latches [list $name [$launch getName] [$capture getName] $skew]
    }
    incr lockups [llength $latches]
    lappend stitched {*}$ordered

    # Repair buffers left without loads by the new order
    foreach net $old_nets {
        while {$net ne "NULL" && [llength [flow::clock_loads $net]] == 0 && [llength [$net getBTerms]] == 0} {
            set driver [flow::driver_of $net]
            if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
                break
            }
            set buffer [$driver getInst]
            set net [[$buffer findITerm A] getNet]
            odb::dbNet_destroy [[$buffer findITerm Y] getNet]
            odb::dbInst_destroy $buffer
        }
    }

    puts $report [format "%s %s %s %s flops %d lockups %d length %.0f um first %s last %s" $scan_in $scan_out \
        $clock $part [llength $ordered] [llength $latches] [expr {double($length) / $units}] \
        [[lindex $ordered 0] getName] [[lindex $ordered end] getName]]
    foreach latch $latches {
        puts $report [format "lockup %s %s after %s before %s skew %.1f ps" $scan_in {*}$latch]
    }
}
close $report

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        incr scan_flops
    }
}
if {$scan_flops != [llength $stitched] || [llength [lsort -unique $stitched]] != $scan_flops} {
    error "chains hold [llength $stitched] flops of $scan_flops"
}
puts "scan chains ordered by clock branch: $scan_flops flops, $lockups lock-up latches"
detailed_placement
