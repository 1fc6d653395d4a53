# Flat design in OpenSTA: every level's netlist, its parasitics by instance path and the top's constraints
# The settings come from the check that runs the session, in check_settings.

set records [open [dict get $check_settings records] w]
proc record {args} {
    puts $::records [join $args \t]
    flush $::records
}

# Libraries and netlists
foreach library [dict get $check_settings libraries] {
    read_liberty $library
}
foreach netlist [dict get $check_settings netlists] {
    read_verilog $netlist
}
set top [dict get $check_settings top]
link_design $top

# Parasitics
# The top's own file, then each partition's file under every instance of that partition
set spefs [dict get $check_settings spefs]
set spef_read 0
if {[dict exists $spefs $top]} {
    read_spef [dict get $spefs $top]
    record spef $top [dict get $spefs $top]
    incr spef_read
} else {
    record spef $top none
}
foreach level [dict get $check_settings partitions] {
    set instances [get_cells -quiet * -filter "ref_name == $level"]
    if {[llength $instances] == 0} {
        record error "no instance of $level in $top"
    }
    foreach instance $instances {
        set path [get_full_name $instance]
        record instance $path $level
        if {[dict exists $spefs $level]} {
            read_spef -path $path [dict get $spefs $level]
            record spef $path [dict get $spefs $level]
            incr spef_read
        } else {
            record spef $path none
        }
    }
}

# Annotation
# A driver without parasitics counts only where its net has a load, since unused macro outputs have no wire.
if {$spef_read > 0} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    set missing 0
    foreach line [split $annotation \n] {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name]} {
            continue
        }
        # A port has no net method, and its net carries its name
        set pin [get_pins -quiet $name]
        if {[llength $pin] > 0} {
            set net [$pin net]
        } elseif {[llength [get_ports -quiet $name]] > 0} {
            set net [get_nets -quiet $name]
        } else {
            record unannotated $name
            incr missing
            continue
        }
        if {$net ne "NULL" && $net ne "" &&
                [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
            record unannotated $name
            incr missing
        }
    }
    record annotation $missing
}

# Constraints
# The tree is taken as built, so that the constraints' port budgets count from the propagated arrivals.
set ::clock_tree_built 1
read_sdc [dict get $check_settings sdc]
set_propagated_clock [all_clocks]
