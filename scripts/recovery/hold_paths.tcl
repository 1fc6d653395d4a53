# Worst hold path to each listed endpoint at the fast corner, as JSON
# Set before sourcing: layout, signoff, mode (func or shift), endpoints (file of pin names), out

set platform [expr {[info exists ::env(FLOW_HOME)] ? "$::env(FLOW_HOME)/platforms/asap7" : "/opt/orfs/flow/platforms/asap7"}]
set nldm $platform/lib/NLDM

# Fast corner, with sign-off's copies of the register libraries where it made them
foreach flavour {RVT LVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
        set name asap7sc7p5t_${group}_${flavour}_FF_nldm_${date}.lib
        set patched [glob -nocomplain $signoff/liberty$nldm/$name]
        set found [expr {[llength $patched] ? $patched : [glob -nocomplain $nldm/$name*]}]
        if {[llength $found] != 1} { error "expected one FF library for $group $flavour, found [llength $found]" }
        read_liberty [lindex $found 0]
    }
}
read_liberty $nldm/fakeram_256x128.lib
foreach block {fft_lane paganin_filter} {
    set view [lindex [glob -nocomplain [file dirname $layout]/$block/${block}_fast.lib] 0]
    if {$view eq ""} { error "no fast view of $block beside $layout" }
    read_liberty $view
}

read_verilog $layout/final.v
link_design uakari_pre
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $layout/final.spef] 1]
read_spef $layout/final.spef
sta::set_path_divider /
# The SDC was written in ns and pF, and the kit's libraries count in ps and fF
set_cmd_units -time ns -capacitance pF -resistance kOhm
read_sdc $signoff/timing/$mode/FF/effective.sdc

set handle [open $endpoints]
set names [split [string trim [read $handle]] \n]
close $handle
set pins {}
foreach name $names {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { set pin [get_ports -quiet $name] }
    if {$pin eq ""} { puts "MISSING $name" } else { lappend pins $pin }
}

# One path per endpoint, clock network included
report_checks -path_delay min -to $pins -group_path_count 1000000 -endpoint_path_count 1 -format json > $out
puts "ENDPOINTS [llength $pins] OF [llength $names]"
