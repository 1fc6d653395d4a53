# Power of each instance of the top at sign-off's corner, loads and activity
# Set before sourcing: layout (folder with final.v, final.spef), signoff (the top's sign-off run), out (TSV)

set platform [expr {[info exists ::env(FLOW_HOME)] ? "$::env(FLOW_HOME)/platforms/asap7" : "/opt/orfs/flow/platforms/asap7"}]

# Typical corner, as sign-off's power check
foreach flavour {RVT LVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
        set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_TT_nldm_${date}.lib*]
        if {[llength $found] != 1} { error "expected one TT library for $group $flavour, found [llength $found]" }
        read_liberty [lindex $found 0]
    }
}

# Macro and partition views that sign-off computed its power with
set views [lsort [glob $signoff/power/macro*.lib]]
if {[llength $views] == 0} { error "no macro views in $signoff/power" }
foreach view $views { read_liberty $view }

read_verilog $layout/final.v
link_design uakari_pre
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $layout/final.spef] 1]
read_spef $layout/final.spef
sta::set_path_divider /

set_cmd_units -time ns -capacitance pF -resistance kOhm
source $signoff/power/ports.sdc
# The activity file fills an array in sign-off's namespace, then annotates every pin it names
namespace eval ::so {}
source $signoff/activity/activity.tcl

set table [open $out w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set pins 0
set unset 0
foreach inst [sta::network_leaf_instances] {
    set cell [get_property $inst ref_name]
    puts $table [join [list [string map {\\ {}} [get_full_name $inst]] $cell {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
    if {[$inst liberty_cell] eq "NULL"} continue
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        incr pins
        if {[lindex [get_property $pin activity] 2] ne "user"} { incr unset }
    }
}
close $table
puts "PINS $pins WITHOUT_ACTIVITY $unset"
