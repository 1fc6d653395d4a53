# Setup and hold of the flat design, and hold of the paths between levels
source [file join [file dirname [info script]] flat_design.tcl]

# Typical-only macros
# Each partition's constraints derate its own macros, which the top's constraints cannot name.
foreach master [dict get $check_settings typical_only] {
    set cells [get_lib_cells -quiet */$master]
    if {[llength $cells] > 0} {
        set_timing_derate -early 0.90 -cell_delay $cells
        set_timing_derate -late 1.10 -cell_delay $cells
    }
}

# Whole design, in seconds
record setup [sta::worst_slack_cmd max] [sta::total_negative_slack_cmd max]
record hold [sta::worst_slack_cmd min] [sta::total_negative_slack_cmd min]

# Clock leaves: the net that reaches the most register clock pins
set leaves {}
foreach pin [all_registers -clock_pins] {
    dict incr leaves [get_full_name [get_nets -of_objects $pin]]
}
set widest ""
set widest_count 0
dict for {net count} $leaves {
    if {$count > $widest_count} {
        set widest $net
        set widest_count $count
    }
}
record leaf_net $widest $widest_count

# Registers of each level
set instances {}
foreach level [dict get $check_settings partitions] {
    foreach instance [get_cells -quiet * -filter "ref_name == $level"] {
        lappend instances [get_full_name $instance]
    }
}
proc owner {pin} {
    set first [lindex [split [get_full_name $pin] /] 0]
    if {$first in $::instances && [string first / [get_full_name $pin]] > 0} {
        return $first
    }
    return top
}
set clock_pins {}
foreach pin [all_registers -clock_pins] {
    dict lappend clock_pins [owner $pin] $pin
}
set data_pins {}
foreach pin [all_registers -data_pins] {
    dict lappend data_pins [owner $pin] $pin
}

# Worst hold path of a group
proc worst_hold {group args} {
    set worst ""
    foreach end [find_timing_paths -path_delay min {*}$args -group_path_count 1 -endpoint_path_count 1] {
        if {$worst eq "" || [$end slack] < [$worst slack]} {
            set worst $end
        }
    }
    if {$worst eq ""} {
        record hold_group $group none
    } else {
        record hold_group $group [$worst slack] [get_full_name [[$worst path] pin]]
    }
}

# Port paths between the top and each partition, and from each lane into the filter
set filter_inputs {}
foreach instance $instances {
    set inputs {}
    foreach pin [get_pins -quiet $instance/* -filter "direction == input"] {
        if {![string match */clk [get_full_name $pin]]} {
            lappend inputs $pin
        }
    }
    set outputs [get_pins -quiet $instance/* -filter "direction == output"]
    if {[dict exists $clock_pins top] && [llength $inputs] > 0} {
        worst_hold "same_tap top>$instance" -from [dict get $clock_pins top] -through $inputs
    }
    if {[dict exists $data_pins top] && [llength $outputs] > 0} {
        worst_hold "same_tap $instance>top" -through $outputs -to [dict get $data_pins top]
    }
    if {[get_property [get_cells $instance] ref_name] eq [dict get $check_settings filter_level]} {
        set filter_inputs [get_pins -quiet $instance/[dict get $check_settings filter_lane_inputs]]
    }
}
foreach instance $instances {
    if {[get_property [get_cells $instance] ref_name] eq [dict get $check_settings lane_level]} {
        if {[llength $filter_inputs] == 0 || ![dict exists $clock_pins $instance]} {
            record hold_group "lane_to_filter $instance" none
        } else {
            worst_hold "lane_to_filter $instance" -from [dict get $clock_pins $instance] -through $filter_inputs
        }
    }
}
# Worst endpoints, for the log
report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 5
record end
close $records
