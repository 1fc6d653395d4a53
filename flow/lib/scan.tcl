# Scan by database edits: flop swap, chains ordered by location, and the scan enable tree

# The kit's scan flop SDFH has the same QN output as DFFHQN, so each plain flop takes the SDFH of its drive and
# flavour, and its scan enable joins the enable port at once. Scan inputs stay open until the chains are stitched.
proc flow::swap_scan_flops {enable_port} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable [flow::port_net $enable_port]
    set swapped 0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavour]} {
            continue
        }
        set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${flavour}]
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        set name [$inst getName]
        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block $scan_master $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan_inst findITerm $pin] connect $net
            }
        }
        [$scan_inst findITerm SE] connect $enable
        incr swapped
    }
    return $swapped
}

# Registers that no scan flop replaced (latches, flops with a set or reset, Q-output flops)
proc flow::unscanned_registers {} {
    set left {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential] == 0} {
            continue
        }
        set name [$master getName]
        if {![string match SDFH* $name] && ![string match ICG* $name]} {
            lappend left [$inst getName]
        }
    }
    return $left
}

proc flow::port_net {port} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "no port $port"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${port}_net"]
        $bterm connect $net
    }
    return $net
}

proc flow::output_net {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

proc flow::driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}

proc flow::centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Clock port behind a register's clock pin, through clock gates, buffers and inverters
proc flow::clock_port_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [flow::driver_of $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set cell [$driver getInst]
        set through ""
        foreach pin {CLK A} {
            set iterm [$cell findITerm $pin]
            if {$iterm ne "NULL"} {
                set through $iterm
                break
            }
        }
        if {$through eq ""} {
            return ""
        }
        set net [$through getNet]
    }
    return ""
}

# Serpentine order over a list of instances, in an even number of strips about twice as wide as the mean distance
# between them. From the north, strips are columns walked north to south and back, so that a chain starts in the
# north-west and ends in the north-east; from the west, strips are rows from the south walked west to east and back,
# so that a chain starts and ends on the west side.
proc flow::serpentine {insts {start north}} {
    set count [llength $insts]
    if {$count < 2} {
        return $insts
    }
    set xs {}
    set ys {}
    foreach inst $insts {
        lassign [flow::centre $inst] x y
        lappend xs $x
        lappend ys $y
    }
    set xmin [tcl::mathfunc::min {*}$xs]
    set ymin [tcl::mathfunc::min {*}$ys]
    set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - $xmin)}]
    set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - $ymin)}]
    set spacing [expr {sqrt(double($width) * $height / $count)}]
    set across [expr {$start eq "west" ? $height : $width}]
    set strips [expr {max(2, 2 * int(round($across / (4.0 * $spacing))))}]

    set keyed {}
    foreach inst $insts x $xs y $ys {
        if {$start eq "west"} {
            set strip [expr {min($strips - 1, int(double($y - $ymin) * $strips / ($height + 1)))}]
            set along [expr {$strip % 2 == 0 ? $x : -$x}]
        } else {
            set strip [expr {min($strips - 1, int(double($x - $xmin) * $strips / ($width + 1)))}]
            set forward [expr {($strip % 2 == 0) == ($start eq "north")}]
            set along [expr {$forward ? -$y : $y}]
        }
        lappend keyed [list $strip $along $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

# Second stage of a synchronizer: the scan flop whose D the first stage reaches, directly or through buffers and
# inverters that synthesis or placement put between them, and whose name is the first stage's with stage2 for stage1
proc flow::second_stage_of {first} {
    set expected [string map {.stage1$ .stage2$} [$first getName]]
    set nets [list [[$first findITerm QN] getNet]]
    for {set level 0} {$level < 8 && [llength $nets] > 0} {incr level} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                if {$pin eq "D" && [$inst getName] eq $expected} {
                    return $inst
                }
                if {$pin eq "A" && [regexp {^(INV|BUF)} [[$inst getMaster] getName]]} {
                    lappend next [[$inst findITerm Y] getNet]
                }
            }
        }
        set nets $next
    }
    error "no second stage $expected behind synchronizer stage [$first getName]"
}

# Put each synchronizer's second stage right behind its first, so that a first stage never ends a chain and its
# scan output feeds only its own synchronizer
proc flow::keep_synchronizers_together {ordered first_stage_pattern} {
    set follower {}
    foreach inst $ordered {
        if {[string match $first_stage_pattern [$inst getName]]} {
            dict set follower $inst [flow::second_stage_of $inst]
        }
    }
    set seconds [dict values $follower]
    set result {}
    foreach inst $ordered {
        if {[lsearch -exact $seconds $inst] >= 0} {
            continue
        }
        lappend result $inst
        if {[dict exists $follower $inst]} {
            lappend result [dict get $follower $inst]
        }
    }
    return $result
}

# Stitch one chain from the scan input port through the flops, in the order given, to the scan output port
proc flow::stitch_chain {flops scan_in scan_out buffer_master} {
    set block [ord::get_db_block]
    set previous [flow::port_net $scan_in]
    set index 0
    foreach flop $flops {
        set si [$flop findITerm SI]
        if {[$si getNet] ne "NULL"} {
            $si disconnect
        }
        $si connect $previous
        set previous [flow::output_net [$flop findITerm QN] "[string map {[ _ ] _} $scan_in]_chain_$index"]
        incr index
    }

    # The port is driven through a buffer: a tie cell or constant there from the design is replaced
    set out_net [flow::port_net $scan_out]
    set driver [flow::driver_of $out_net]
    if {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        set input [[$driver getInst] findITerm A]
        set old [$input getNet]
        $input disconnect
        $input connect $previous
        flow::remove_if_unloaded $old
        return [$driver getInst]
    }
    if {$driver ne "NULL"} {
        set old_inst [$driver getInst]
        $driver disconnect
        if {[regexp {^TIE} [[$old_inst getMaster] getName]] && [llength [flow::loads $driver]] == 0} {
            odb::dbInst_destroy $old_inst
        }
    }
    set master [[ord::get_db] findMaster $buffer_master]
    set buffer [odb::dbInst_create $block $master "[string map {[ _ ] _} $scan_out]_buffer"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    lassign [flow::centre [lindex $flops end]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

proc flow::loads {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return {}
    }
    set result {}
    foreach other [$net getITerms] {
        if {$other ne $iterm} {
            lappend result $other
        }
    }
    return $result
}

proc flow::remove_if_unloaded {net} {
    if {$net eq "NULL"} {
        return
    }
    set driver [flow::driver_of $net]
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 && $driver ne "NULL"} {
        set inst [$driver getInst]
        if {[regexp {^TIE} [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
        }
    }
}

# Scan enable tree: the port's loads in chain order are cut into groups of at most fanout pins, each group gets a
# buffer at its centre, and the buffers are grouped again until one buffer drives them all from the port. Buffers
# that placement put on the port's net before are taken out first.
proc flow::buffer_enable_tree {port fanout buffer_master} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer_master]
    set root [flow::port_net $port]
    $root setDoNotTouch 0
    set pins [flow::unbuffer $root]
    if {[llength $pins] == 0} {
        return 0
    }
    set level 0
    set made 0
    set tree {}
    while {$level == 0 || [llength $pins] > 1} {
        set by_inst {}
        foreach pin $pins {
            dict lappend by_inst [$pin getInst] $pin
        }
        set ordered {}
        foreach inst [flow::serpentine [dict keys $by_inst]] {
            lappend ordered {*}[dict get $by_inst $inst]
        }
        set inputs {}
        for {set first 0; set group 0} {$first < [llength $ordered]} {incr first $fanout; incr group} {
            set members [lrange $ordered $first [expr {$first + $fanout - 1}]]
            set name "${port}_tree_${level}_${group}"
            set net [odb::dbNet_create $block $name]
            set buffer [odb::dbInst_create $block $master "${name}_buffer"]
            set sum_x 0
            set sum_y 0
            foreach pin $members {
                $pin disconnect
                $pin connect $net
                lassign [flow::centre [$pin getInst]] x y
                incr sum_x $x
                incr sum_y $y
            }
            [$buffer findITerm Y] connect $net
            [$buffer findITerm A] connect $root
            $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
            $buffer setPlacementStatus PLACED
            lappend tree $buffer $net
            lappend inputs [$buffer findITerm A]
            incr made
        }
        set pins $inputs
        incr level
    }
    # Repair leaves the tree as built
    foreach object [concat $tree $root] {
        $object setDoNotTouch 1
    }
    return $made
}

# Loads behind a net through buffers only; the buffers and their nets are removed and the loads join the net
proc flow::unbuffer {net} {
    set leaves {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
            set output [[$inst findITerm Y] getNet]
            set below {}
            if {$output ne "NULL"} {
                set below [flow::unbuffer $output]
            }
            $inst setDoNotTouch 0
            odb::dbInst_destroy $inst
            if {$output ne "NULL"} {
                odb::dbNet_destroy $output
            }
            foreach pin $below {
                $pin connect $net
                lappend leaves $pin
            }
        } elseif {[$iterm isInputSignal]} {
            lappend leaves $iterm
        }
    }
    return $leaves
}
