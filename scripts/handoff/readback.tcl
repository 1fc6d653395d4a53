# The engine's LEF and Liberty read back as a chip reads them, and its stream and APB ports timed
set records [open $::env(READBACK_RECORDS) w]
proc record {args} {
    puts $::records [join $args \t]
    flush $::records
}

read_lef $::env(READBACK_TECH_LEF)
read_lef $::env(READBACK_LEF)
read_liberty $::env(READBACK_DRIVER_LIB)
read_liberty $::env(READBACK_LIB)
read_verilog $::env(READBACK_NETLIST)
link_design chip

set fabric_insertion $::env(READBACK_FABRIC_INSERTION)
set apb_insertion $::env(READBACK_APB_INSERTION)
read_sdc $::env(READBACK_SDC)

# Worst setup and hold path of each port group, with its report
foreach {group direction ports} {
    "stream input" input {s_axis_tdata[*] s_axis_tvalid s_axis_tlast m_axis_tready}
    "stream output" output {m_axis_tdata[*] m_axis_tvalid m_axis_tlast s_axis_tready}
    "APB input" input {psel penable pwrite paddr[*] pwdata[*]}
    "APB output" output {prdata[*] pready pslverr irq}
} {
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach {check delay} {setup max hold min} {
        set worst ""
        foreach end [find_timing_paths -path_delay $delay $side [get_ports $ports] -group_path_count 1 \
                -endpoint_path_count 1] {
            if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
                set worst $end
            }
        }
        if {$worst eq ""} {
            record group $group $check none
            continue
        }
        set port [expr {$direction eq "input" ? [get_property $worst startpoint] : [get_property $worst endpoint]}]
        record group $group $check [get_property $worst slack] [get_full_name $port]
        puts "=== $group $check"
        report_checks -path_delay $delay [expr {$direction eq "input" ? "-from" : "-to"}] $port -digits 1
    }
}
record end
close $records
