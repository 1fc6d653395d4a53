# Setup at SS and hold at FF of every path through the change's cells, on the final extracted parasitics
# The mode's constraints come from FLOW_SDC. A cell whose pin times no path fails the run.
source [file join [file dirname [info script]] .. .. flow lib common.tcl]
source [file join $flow::block_dir setup.tcl]

set ::clock_tree_built 1
flow::open_stage final
source [file join $flow::block_dir clock.tcl]
read_spef [file join $flow::build final.spef]
set_propagated_clock [all_clocks]

set out [open [file join $flow::build reports new_paths_[file tail [file rootname $flow::sdc]].txt] w]
set block [ord::get_db_block]

proc path_slack {pin delay scene} {
    set ends [find_timing_paths -through $pin -path_delay $delay -scene $scene -group_path_count 1]
    if {[llength $ends] == 0} {
        return ""
    }
    return [get_property [lindex $ends 0] slack]
}

set worst_setup ""
set worst_hold ""
set unchecked {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [string match *_tie [$inst getName]]} {
        continue
    }
    set output ""
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1} {
            set output $iterm
        }
    }
    if {$output eq ""} {
        continue
    }
    set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
    set setup [path_slack $pin max slow]
    set hold [path_slack $pin min fast]
    if {$setup eq "" || $hold eq ""} {
        lappend unchecked [$inst getName]
    }
    puts $out [format "%-26s %-20s setup SS %8s ps  hold FF %8s ps" [$inst getName] [[$inst getMaster] getName] \
        $setup $hold]
    if {$setup ne "" && ($worst_setup eq "" || $setup < $worst_setup)} {
        set worst_setup $setup
    }
    if {$hold ne "" && ($worst_hold eq "" || $hold < $worst_hold)} {
        set worst_hold $hold
    }
    if {[string match *flop* [$inst getName]]} {
        foreach input {D SI} {
            set pin [get_pins [$inst getName]/$input]
            set setup [path_slack $pin max slow]
            set hold [path_slack $pin min fast]
            puts $out [format "%-26s %-20s setup SS %8s ps  hold FF %8s ps" "[$inst getName]/$input" "" $setup $hold]
            if {$setup ne "" && $setup < $worst_setup} {
                set worst_setup $setup
            }
            if {$hold ne "" && $hold < $worst_hold} {
                set worst_hold $hold
            }
        }
    }
}
puts $out "worst setup SS $worst_setup ps, worst hold FF $worst_hold ps"
close $out
puts "new paths ([file tail $flow::sdc]): worst setup SS $worst_setup ps, worst hold FF $worst_hold ps"
if {[llength $unchecked] > 0} {
    error "no timed path through [join $unchecked {, }]"
}
if {$worst_setup eq "" || $worst_setup < 0 || $worst_hold < 0} {
    error "a path through the change's cells misses its check"
}
