# Hand-off timing view of one level at one corner, from its netlists and sign-off's extraction
# One corner is loaded, since with several every view takes the slow clock to output. The constraints come as a
# copy without set_driving_cell, which would otherwise count into every arc.
source [file join [file dirname [info script]] common.tcl]

set corner [flow::setting HANDOFF_CORNER slow]
set out [flow::setting HANDOFF_OUT [file join $flow::build ${flow::level}_$corner.lib]]
set macros {fakeram_256x128 fakeram_256x64 fakeregfile_64x64}

# Libraries and netlists
# The engine is timed flat, with each partition's netlist under its instances.
flow::read_lefs
foreach macro $macros {
    read_lef [file join $flow::platform lef $macro.lef]
}
foreach lib [flow::cell_libraries [dict get $flow::corner_tags $corner]] {
    read_liberty $lib
}
foreach macro $macros {
    read_liberty [file join $flow::platform lib NLDM $macro.lib]
}
foreach netlist [flow::setting HANDOFF_NETLISTS ""] {
    read_verilog $netlist
}
link_design -hier -no_black_boxes $flow::level

# Parasitics
# Pairs of an instance path and a SPEF file: the level's own file under the path -, then each partition's file
# under every instance of that partition
set spefs [flow::setting HANDOFF_SPEFS ""]
proc read_parasitics {spefs} {
    foreach {path file} $spefs {
        if {$path eq "-"} {
            read_spef $file
        } elseif {[llength [get_cells -quiet $path]] != 1} {
            error "no instance $path in $flow::level"
        } else {
            read_spef -path $path $file
        }
    }
}
read_parasitics $spefs

# Constraints
set channel [open $flow::sdc]
set text [read $channel]
close $channel
if {[regexp -line {^[^#]*set_driving_cell} $text]} {
    error "$flow::sdc still sets a driving cell"
}
set ::clock_tree_built 1
flow::read_constraints
set_propagated_clock [all_clocks]

# Typical-only macros
# A level's constraints derate only its own macros, which leaves the partitions' macros underated in the engine.
foreach macro $macros {
    set cells [get_lib_cells -quiet */$macro]
    if {[llength $cells] > 0} {
        set_timing_derate -early 0.90 -cell_delay $cells
        set_timing_derate -late 1.10 -cell_delay $cells
    }
}
read_parasitics $spefs

# Every driver with a load has parasitics
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set missing {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    set net [expr {[llength $pin] > 0 ? [$pin net] : [get_nets -quiet $name]}]
    if {$net ne "" && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
        lappend missing $name
    }
}
if {[llength $missing] > 0} {
    error "[llength $missing] loaded nets without parasitics, such as [lrange $missing 0 4]"
}

report_checks -path_delay max -group_path_count 1 -digits 1
report_checks -path_delay min -group_path_count 1 -digits 1
write_timing_model -library_name ${flow::level}_$corner $out
