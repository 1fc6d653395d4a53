# Synthesis of one level with gatesyn
#   gatesyn tools/synth.tcl LEVEL OUT_DIR SDC [-box MODULE]... [-view LIBERTY]... FILES...
# A -box module is kept as a black box; its declaration must be among FILES. A -view is a timing view of a
# hardened block, read after the kit's cells.

set level [lindex $argv 0]
set out_dir [lindex $argv 1]
set sdc [lindex $argv 2]
set boxes {}
set views {}
set sources {}
set words [lrange $argv 3 end]
for {set i 0} {$i < [llength $words]} {incr i} {
    set word [lindex $words $i]
    if {$word eq "-box"} {
        lappend boxes [lindex $words [incr i]]
    } elseif {$word eq "-view"} {
        lappend views [lindex $words [incr i]]
    } else {
        lappend sources $word
    }
}

set_thread_count 4

# Libraries
# RVT at SS comes first, so that times are in ps, and LVT follows for the logic that needs it. SLVT is left to
# the layout's repair, which keeps its share under the specification's 32%.
if {[info exists env(FLOW_HOME)]} {
    set platform $env(FLOW_HOME)/platforms/asap7
} else {
    set platform /opt/orfs/flow/platforms/asap7
}
set nldm $platform/lib/NLDM
set kit_cells {}
foreach kind {SEQ INVBUF SIMPLE AO OA} {
    lappend kit_cells [lindex [lsort [glob $nldm/asap7sc7p5t_${kind}_RVT_SS_nldm_*.lib*]] 0]
}
foreach kind {INVBUF SIMPLE AO OA} {
    lappend kit_cells [lindex [lsort [glob $nldm/asap7sc7p5t_${kind}_LVT_SS_nldm_*.lib*]] 0]
}
array set level_macros {
    fft_lane       {fakeregfile_64x64}
    paganin_filter {fakeram_256x64}
    uakari_pre     {fakeram_256x128}
}
set macro_views {}
foreach macro $level_macros($level) {
    lappend macro_views $nldm/$macro.lib
}

# Barred cells
# DFFHQx4 has no scan twin, and the scan flops come only from the scan step. The
# small-drive cells follow the platform's own list, which the layout's repair also keeps to.
set barred {
    DFFHQx4_ASAP7_75t_* SDF* DFFL* DFFASRHQN* DHL* DLL*
    *x1p*_ASAP7* *xp*_ASAP7*
}
read_liberty {*}$kit_cells
if {[llength $views]} {
    read_liberty {*}$views
}
read_liberty {*}$macro_views
set_dont_use $barred

# Design
foreach box $boxes {
    read_rtl -blackbox $box
}
read_rtl -top $level -ignore_assertions {*}$sources

# Registers
# Every register of the RTL stays under its own name and polarity, so that the sign-off's register-by-register
# comparison and the equivalence proof pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_sdc -read_dir /opt/signoff $sdc

# Clock latency
# The sign-off counts port budgets from the mean clock arrival at the registers, so synthesis takes the clock as
# arriving at every register at once, instead of moving the ports by an estimated tree.
set_clock_latency 0 [all_clocks]

file mkdir $out_dir
synthesize -stages $out_dir/stages
report_results
report_self_check
write_netlist $out_dir/synth.v
report_cell_usage > $out_dir/cells.txt

# Cell counts by kind and threshold flavour
set counts [dict create cells 0 registers 0 clock_gates 0 macros 0 RVT 0 LVT 0 SLVT 0 area 0.0]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
        dict incr counts macros
        continue
    }
    dict incr counts cells
    dict set counts area [expr {[dict get $counts area] + [get_property $cell area]}]
    if {[string match ICG* $master]} {
        dict incr counts clock_gates
    } elseif {[regexp {^(DFF|SDF)} $master]} {
        dict incr counts registers
    }
    if {[string match *_ASAP7_75t_R $master]} {
        dict incr counts RVT
    } elseif {[string match *_ASAP7_75t_L $master]} {
        dict incr counts LVT
    } elseif {[string match *_ASAP7_75t_SL $master]} {
        dict incr counts SLVT
    }
}
set summary [open $out_dir/counts.txt w]
dict for {key value} $counts {
    puts $summary "$key $value"
}
puts $summary [format "slvt_percent %.1f" [expr {100.0 * [dict get $counts SLVT] / max(1, [dict get $counts cells])}]]
close $summary
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
