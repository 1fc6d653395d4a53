# Clock structure helpers for the engine top: cells placed by hand, sinks moved between nets, arrivals measured

proc flow::dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc flow::plain_name {inst} {
    return [string map {\\ {}} [$inst getName]]
}

proc flow::location_of {inst} {
    set units [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    lassign [flow::centre $inst] x y
    return [list [expr {$x / $units}] [expr {$y / $units}]]
}

proc flow::pin_location {iterm} {
    set units [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        return [flow::location_of [$iterm getInst]]
    }
    return [list [expr {$x / $units}] [expr {$y / $units}]]
}

# A buffer at a place, driven by a net; returns its output net, named after the buffer, since a netlist cannot give
# a cell and a wire one name
proc flow::clock_buffer {name master x y input} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "cannot create clock buffer $name of $master"
    }
    $inst setLocation [flow::dbu $x] [flow::dbu $y]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    lappend ::flow::clock_cells $inst
    return $output
}

# Cells and nets held by dont_touch are let go for the move alone
proc flow::move_to_net {iterm net} {
    set held {}
    foreach object [list [$iterm getInst] [$iterm getNet] $net] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend held $object
        }
    }
    $iterm disconnect
    $iterm connect $net
    foreach object $held {
        $object setDoNotTouch 1
    }
}

# A cell moved to the centre of the cells that its output drives
proc flow::place_at_loads {inst} {
    set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    set xs {}
    set ys {}
    foreach iterm [flow::clock_loads [$output getNet]] {
        lassign [flow::location_of [$iterm getInst]] x y
        lappend xs $x
        lappend ys $y
    }
    if {[llength $xs] > 0} {
        $inst setLocation [flow::dbu [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]] \
            [flow::dbu [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
}

# A buffer in front of an input pin, next to the pin's cell; returns the new instance, held like the net it joins
proc flow::pad_in_front {name master iterm} {
    lassign [flow::location_of [$iterm getInst]] x y
    set input [$iterm getNet]
    set held [$input isDoNotTouch]
    $input setDoNotTouch 0
    set output [flow::clock_buffer $name $master $x $y $input]
    $input setDoNotTouch $held
    flow::move_to_net $iterm $output
    set pad [lindex $::flow::clock_cells end]
    $output setDoNotTouch $held
    $pad setDoNotTouch $held
    return $pad
}

# A pad taken out again: the pins that it drove go back to its input net
proc flow::remove_pad {inst} {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [flow::clock_loads $output] {
        flow::move_to_net $iterm $input
    }
    set held [$input isDoNotTouch]
    $input setDoNotTouch 0
    $inst setDoNotTouch 0
    $output setDoNotTouch 0
    set ::flow::clock_cells [lsearch -all -inline -not -exact $::flow::clock_cells $inst]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    $input setDoNotTouch $held
}

proc flow::clock_loads {net} {
    return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

# Clock gates behind a clock net, through buffers and inverters
proc flow::clock_gates_behind {net} {
    set found {}
    foreach iterm [flow::clock_loads $net] {
        set inst [$iterm getInst]
        set name [[$inst getMaster] getName]
        if {[string match ICG* $name]} {
            lappend found $inst
        } elseif {[regexp {^(BUF|INV|HB)} $name]} {
            lappend found {*}[flow::clock_gates_behind [[$inst findITerm Y] getNet]]
        }
    }
    return $found
}

# Register clock pins behind a clock net, through buffers, inverters and clock gates
proc flow::clock_sinks {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        set name [$master getName]
        if {[string match ICG* $name]} {
            set gated [[$inst findITerm GCLK] getNet]
            if {$gated ne "NULL"} {
                lappend found {*}[flow::clock_sinks $gated]
            }
        } elseif {[regexp {^(BUF|INV|HB)} $name]} {
            set next [[$inst findITerm Y] getNet]
            if {$next ne "NULL"} {
                lappend found {*}[flow::clock_sinks $next]
            }
        } elseif {[$master isSequential]} {
            lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    return $found
}

# Nominal arrival of the rising clock edge at a pin: the late arrival without the constraints' late derate, which
# every cell and net of a clock path carries. This is the figure that the flat insertion check reads. The kit's
# input pins have a capacitance range, and the early arrival loads every net with the low end of it, so the early
# arrival is some 17 ps ahead of the late one at the top's registers even without derates. The midpoint of the two,
# which this measure once took, read the registers 8 to 9 ps earlier than the flat check.
set flow::late_derate 1.05

proc flow::nominal_arrival {pin corner} {
    set object [get_pins -quiet [string map {\\ {}} $pin]]
    if {[llength $object] == 0} {
        set object [get_pins -quiet $pin]
    }
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $object}
    if {![regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
        error "no rising clock arrival at $pin in corner $corner"
    }
    return [expr {$late / $flow::late_derate}]
}

proc flow::arrival_figures {pins corner} {
    set times [lmap pin $pins {flow::nominal_arrival $pin $corner}]
    if {[llength $times] == 0} {
        return [dict create count 0 min 0 mean 0 max 0]
    }
    return [dict create count [llength $times] min [tcl::mathfunc::min {*}$times] \
        mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] max [tcl::mathfunc::max {*}$times]]
}

# Clock figures of the built structure, one line a segment, nominal at SS from the clk pin
proc flow::report_clock_structure {stage {corner slow}} {
    set block [ord::get_db_block]
    set lines {}
    set taps {}
    set partitions {}
    set stores {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string match clk_tap_* $name]} {
            lappend taps "$name/Y"
        } elseif {[[$inst getMaster] isBlock]} {
            set pin [expr {[string match fakeram* [[$inst getMaster] getName]] ? "clk" : ""}]
            if {$pin ne ""} {
                set net [[$inst findITerm clk] getNet]
                # A macro behind its own clock gate counts with the branch that drives the gate
                if {$net ne "NULL"} {
                    foreach driver [$net getITerms] {
                        if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
                            set net [[[$driver getInst] findITerm CLK] getNet]
                        }
                    }
                }
                if {$net ne "NULL"} {
                    dict lappend stores [$net getName] "[flow::plain_name $inst]/clk"
                }
            } elseif {[$inst findITerm clk] ne "NULL"} {
                lappend partitions "[flow::plain_name $inst]/clk"
            }
        }
    }
    lappend lines [list "partition clock pins" [flow::arrival_figures $partitions $corner] {250 280}]
    lappend lines [list "taps" [flow::arrival_figures $taps $corner] {250 280}]
    set all {}
    set pairs {}
    set branches {}
    foreach inst [$block getInsts] {
        if {[regexp {^clk_tap_(.*)$} [$inst getName] -> tap]} {
            dict set branches $tap [flow::clock_sinks [[$inst findITerm Y] getNet]]
        }
    }
    dict for {tap sinks} $branches {
        lappend all {*}$sinks
        set figures [flow::arrival_figures $sinks $corner]
        set window [expr {[string match pair_* $tap] ? {495 530} : {450 530}}]
        lappend lines [list "registers of $tap" $figures $window]
        if {[string match pair_* $tap]} {
            dict set pairs $tap [dict get $figures mean]
        }
    }
    lappend lines [list "all top registers" [flow::arrival_figures $all $corner] {450 530}]
    set pclk [flow::clock_sinks [[$block findBTerm pclk] getNet]]
    lappend lines [list "APB registers (pclk)" [flow::arrival_figures $pclk $corner] {}]
    dict for {net pins} $stores {
        set figures [flow::arrival_figures $pins $corner]
        set window {450 475}
        if {[regexp {^clk_store_(pair_\d+)} $net -> tap] && [dict exists $pairs $tap]} {
            set lead [expr {[dict get $pairs $tap] - [dict get $figures mean]}]
            lappend lines [list "store clock pins of $tap (lead [format %.1f $lead] ps)" $figures $window]
        } else {
            lappend lines [list "store clock pins on $net" $figures $window]
        }
    }

    set out [open [file join $flow::build reports $stage.clock] w]
    puts $out [format "%-44s %6s %8s %8s %8s  %s" segment count min mean max window]
    foreach line $lines {
        lassign $line label figures window
        set verdict ""
        if {[llength $window] == 2 && [dict get $figures count] > 0} {
            lassign $window low high
            set inside [expr {[dict get $figures min] >= $low && [dict get $figures max] <= $high}]
            set verdict [expr {$inside ? "inside" : "OUTSIDE"}]
        }
        puts $out [format "%-44s %6d %8.1f %8.1f %8.1f  %-9s %s" $label [dict get $figures count] \
            [dict get $figures min] [dict get $figures mean] [dict get $figures max] $window $verdict]
    }
    close $out
    puts [join [split [read [set in [open [file join $flow::build reports $stage.clock]]]] \n] \n]
    close $in
}


# Scan shift scenes at the stage corners beside the functional ones, with the same parasitics, so that repair also
# sees what only the shift mode times, such as the resets taken as inputs in test mode and the scan inputs' own
# hold times. The functional constraints are read again into a mode of their own name first, since the first named
# mode takes the place of the session's default mode and drops what that held.
proc flow::add_shift_scenes {spef} {
    read_sdc -mode func $flow::sdc
    read_sdc -mode shift [file join $flow::root constraints $flow::level.shift.sdc]
    read_spef -name shift_parasitics $spef
    foreach corner $flow::stage_corners {
        set libraries [flow::cell_libraries [dict get $flow::corner_tags $corner]]
        foreach {block views} $flow::block_views {
            lappend libraries [dict get $views $corner]
        }
        define_scene ${corner}_shift -mode shift -liberty [concat $libraries $flow::macro_libs] \
            -spef shift_parasitics
    }
    set_propagated_clock [all_clocks]
    set_scene [lindex $flow::stage_corners 0]
}
