# Scan chains stitched by location, and buffer trees on the test ports
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join $flow::block_dir setup.tcl]

flow::open_stage place_global

# Chains
# A chain takes every scan flop of its clock, or the west or east half of them by position. Synchronizer second
# stages are set aside first and follow their first stages into whichever chain those fall in.
set report [open [file join $flow::build reports scan.chains] w]
set stitched {}
foreach chain $scan_chains {
    lassign $chain clock part scan_in scan_out
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]] && [flow::clock_port_of $inst] eq $clock} {
            lappend flops $inst
        }
    }
    set seconds {}
    foreach inst $flops {
        if {[string match $synchronizer_first_stage [$inst getName]]} {
            lappend seconds [flow::second_stage_of $inst]
        }
    }
    set flops [lmap inst $flops {expr {[lsearch -exact $seconds $inst] < 0 ? $inst : [continue]}}]
    if {$part ne "all"} {
        set sorted [lsort -command {apply {{a b} {
            expr {[lindex [flow::centre $a] 0] - [lindex [flow::centre $b] 0]}
        }}} $flops]
        set half [expr {[llength $sorted] / 2}]
        set flops [expr {$part eq "west" ? [lrange $sorted 0 [expr {$half - 1}]] : [lrange $sorted $half end]}]
    }
    if {[llength $flops] == 0} {
        error "chain $scan_in has no flops on clock $clock"
    }
    set ordered [flow::keep_synchronizers_together [flow::serpentine $flops $chain_start] $synchronizer_first_stage]
    flow::stitch_chain $ordered $scan_in $scan_out $scan_buffer
    lappend stitched {*}$ordered

    # Length of the chain from flop to flop, for the record
    set length 0
    foreach from [lrange $ordered 0 end-1] to [lrange $ordered 1 end] {
        lassign [flow::centre $from] x1 y1
        lassign [flow::centre $to] x2 y2
        incr length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    }
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    puts $report [format "%s %s %s %s flops %d length %.0f um first %s last %s" $scan_in $scan_out $clock $part \
        [llength $ordered] [expr {double($length) / $units}] [[lindex $ordered 0] getName] [[lindex $ordered end] getName]]
}
close $report

set scan_flops 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
if {$scan_flops != [llength $stitched] || [llength [lsort -unique $stitched]] != $scan_flops} {
    error "chains hold [llength $stitched] flops of $scan_flops"
}

# Test port trees
# The func mode holds scan_en and test_mode by case analysis, so repair leaves their nets alone and they get trees
# of their own, each ending in one buffer at the port.
foreach port {scan_en test_mode} {
    set made [flow::buffer_enable_tree $port $test_fanout $test_buffer]
    puts "$port: $made buffers"
}

flow::save_stage scan
