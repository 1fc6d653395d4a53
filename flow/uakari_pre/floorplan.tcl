# Engine top floorplan: the store along the north edge, the partitions in a row above the south strip, the band
# between them, and every port on the south edge

lassign [flow::master_size fft_lane] lane_width partition_height
lassign [flow::master_size paganin_filter] filter_width filter_height
lassign [flow::master_size fakeram_256x128] ram_width ram_height

# Outline
# The outline is fixed. The row of partitions with its channels and two ends, and the store, the band, the row and
# the strip must fit into it, and the band and the ends take up what is left.
set row_width [expr {4 * $lane_width + $filter_width + 4 * $partition_channel}]
set least_height [expr {2 * $core_margin + $ram_height + 0.1 + $band_height + $partition_height + $strip_height}]
set least_width [expr {$row_width + 2 * $end_width + 2 * $core_margin}]
if {$least_width > $die_width || $least_height > $die_height} {
    error [format "the floorplan needs %.3f x %.3f um, more than the outline of %.3f x %.3f um" \
        $least_width $least_height $die_width $die_height]
}
set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_margin + [flow::snap_down [expr {$die_width - 2 * $core_margin}] 0.054]}]
set core_top [expr {$core_margin + [flow::snap_down [expr {$die_height - 2 * $core_margin}] 0.27]}]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
source [file join $flow::platform openRoad make_tracks.tcl]
flow::set_layers

set row_left [expr {($core_left + $core_right - $row_width) / 2}]
set row_bottom [expr {$core_bottom + $strip_height}]
puts [format "top: die %.3f x %.3f um, partition row %.2f um wide from x %.2f, band %.2f um, ends %.2f um" \
    $die_width $die_height $row_width $row_left [expr {$core_top - $ram_height - $row_bottom - $partition_height}] \
    [expr {$row_left - $core_left}]]

# Partitions
# A2 and A3 are mirrored, so that each lane's outputs lie on its side towards the filter.
lassign [flow::instances_of fft_lane] lane0 lane1 lane2 lane3
lassign [flow::instances_of paganin_filter] filter
set x $row_left
foreach {partition orientation width} [list $lane0 R0 $lane_width $lane1 R0 $lane_width $filter R0 $filter_width \
        $lane2 MY $lane_width $lane3 MY $lane_width] {
    place_macro -macro_name $partition -orientation $orientation -location [list $x $row_bottom]
    set x [expr {$x + $width + $partition_channel}]
}

# Store
# Eight pairs at an even pitch. In each pair the west bank is mirrored (MY) and the east bank is not, so that both
# face the pair's channel with their pins and their read data leaves at the south end, next to the band. The macros
# are aimed 0.1 um below the core's top edge, since place_macro moves them by up to half a track onto their pins' grid.
set pair_pitch [expr {($core_right - $core_left) / 8.0}]
set ram_bottom [expr {$core_top - $ram_height - 0.1}]
set pair_channel [expr {$pair_pitch - 2 * $ram_width - $pair_gap}]
puts [format "store: pair pitch %.2f um, pair channel %.2f um" $pair_pitch $pair_channel]
foreach ram [flow::instances_of fakeram_256x128] {
    if {![regexp {gen_pair\\\[(\d+)\\\].*gen_bank\\\[(\d+)\\\]} $ram -> pair bank]} {
        error "store macro $ram has no pair and bank in its name"
    }
    set centre [expr {$core_left + $pair_pitch * ($pair + 0.5)}]
    if {$bank == 0} {
        set location [list [expr {$centre - $pair_channel / 2 - $ram_width}] $ram_bottom]
        place_macro -macro_name $ram -orientation MY -location $location
    } else {
        set location [list [expr {$centre + $pair_channel / 2}] $ram_bottom]
        place_macro -macro_name $ram -orientation R0 -location $location
    }
}

# Pins
# West of the clock: input stream, scan and core reset; east of it: output stream, APB, interrupt and test controls.
# The scan ports of the top's own chains and of the filter's stand next to the clock, and each lane's pair of scan
# ports stands under its lane, so that every chain reaches its ports within half a period in the functional mode.
# Each side spreads its pins over nine tenths of its half.
set west_pins [concat [flow::port_bits s_axis_tdata] s_axis_tvalid s_axis_tready s_axis_tlast \
    {scan_in[0]} {scan_in[1]} {scan_in[2]} {scan_in[7]} {scan_out[0]} {scan_out[1]} {scan_out[2]} {scan_out[7]} rst_n]
set east_pins [concat [flow::port_bits m_axis_tdata] m_axis_tvalid m_axis_tready m_axis_tlast pclk presetn \
    psel penable pwrite [flow::port_bits paddr] [flow::port_bits pwdata] [flow::port_bits prdata] pready pslverr \
    irq scan_en test_mode]
set middle [expr {$die_width / 2}]
set lane_scan {}
foreach lane [list $lane0 $lane1 $lane2 $lane3] chain {3 4 5 6} {
    set box [[[ord::get_db_block] findInst $lane] getBBox]
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    lappend lane_scan $x [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
}
set west_count [expr {[llength $west_pins] + 4}]
set east_count [expr {[llength $east_pins] + 4}]
set west_step [flow::snap_down [expr {0.9 * ($middle - $core_left) / $west_count}] 0.048]
set east_step [flow::snap_down [expr {0.9 * ($core_right - $middle) / $east_count}] 0.048]
set west_start [expr {$middle - $west_step * $west_count}]
set east_start [expr {$middle + $east_step}]
foreach {x names} $lane_scan {
    if {$x < $middle} {
        set index [expr {max(0, round(($x - $west_start) / $west_step))}]
        set west_pins [linsert $west_pins $index {*}$names]
    } else {
        set index [expr {max(0, round(($x - $east_start) / $east_step))}]
        set east_pins [linsert $east_pins $index {*}$names]
    }
}
flow::place_edge_pins south $pin_layer $west_pins $west_start $west_step
flow::place_edge_pins south $pin_layer clk $middle $west_step
flow::place_edge_pins south $pin_layer $east_pins $east_start $east_step

# Scan flops and taps
# The test ports stay unbuffered until their own trees are built behind the stitched chains. Rows narrower than
# 14 um, as in the partition channels, are dropped, since the taps would not reach them.
set swapped [flow::swap_scan_flops scan_en]
puts "scan flops: $swapped, registers left without scan: [llength [flow::unscanned_registers]]"
foreach port {scan_en test_mode} {
    [flow::port_net $port] setDoNotTouch 1
}
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1] -row_min_width $row_min_width

# Store read path
# Each pair's read registers and bank multiplexers are held in the south part of the pair's channel, beside the
# macros' read pins and next to the band. Left free, they follow the one-hot collection, which ties each register to
# the same bit of the other seven pairs and to its macros by one two-pin net only, so the spreading pushed them out
# of the full band to the north end of the channels and into the south strip (runs/store_read_path.rst).
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set halo_x [expr {round([lindex $macro_halo 0] * $units)}]
set store_edges [lsort -integer [concat {*}[lmap name [flow::instances_of fakeram_256x128] {
    set box [[$block findInst $name] getBBox]
    list [$box xMin] [$box xMax]
}]]]
for {set pair 0} {$pair < 8} {incr pair} {
    set banks [lmap name [flow::instances_of fakeram_256x128] {
        expr {[string first "gen_pair\\\[$pair\\\]" $name] >= 0 ? [$block findInst $name] : [continue]}
    }]
    if {[llength $banks] != 2} {
        error "pair $pair has [llength $banks] store macros"
    }
    set boxes [lsort -integer -index 0 [lmap inst $banks {
        set box [$inst getBBox]
        list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]]
    set read_top 0
    set write_top 0
    foreach inst $banks {
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {[string match {rd_out*} $pin]} {
                set read_top [expr {max($read_top, [[$iterm getBBox] yMax])}]
            } elseif {[string match {wd_in*} $pin] || [string match {addr_in*} $pin]} {
                set write_top [expr {max($write_top, [[$iterm getBBox] yMax])}]
            }
        }
    }
    set left [expr {[lindex $boxes 0 2] + $halo_x}]
    set right [expr {[lindex $boxes 1 0] - $halo_x}]
    set bottom [lindex $boxes 0 1]

    set members {}
    foreach inst [$block getInsts] {
        if {[string first "gen_pair\\\[$pair\\\].u_pair.read_data\\\[" [$inst getName]] < 0} {
            continue
        }
        lappend members $inst
        foreach iterm [[[$inst findITerm D] getNet] getITerms] {
            if {[$iterm isOutputSignal] && ![[[$iterm getInst] getMaster] isSequential]} {
                lappend members [$iterm getInst]
            }
        }
    }
    if {[llength $members] != 256} {
        error "pair $pair has [llength $members] read registers and multiplexers, not 256"
    }
    set region [odb::dbRegion_create $block store_read_$pair]
    odb::dbBox_create $region $left $bottom $right $read_top
    foreach inst $members {
        $region addInst $inst
    }
    puts [format "store pair %d: read cells held in x %.2f-%.2f, y %.2f-%.2f um" $pair [expr {$left / double($units)}] \
        [expr {$right / double($units)}] [expr {$bottom / double($units)}] [expr {$read_top / double($units)}]]

    # Write registers of the end pairs
    # Left free, the write registers of the two pairs at the ends of the store follow the broadcast of the write
    # data toward the middle, up to 172 um from their pins (top-37), while those of the inner pairs stay within a
    # few tens of um. The end pairs' registers go in the channel's north part, beside the write data and address
    # pins. A region for every pair (top-38) put all of them within 55 um but took the routed wire from 471 to
    # 572 mm, most of it on the write and read data in the crowded channels (runs/recovery.rst).
    if {[lindex $boxes 0 0] != [lindex $store_edges 0] && [lindex $boxes 1 2] != [lindex $store_edges end]} {
        continue
    }
    set writers {}
    foreach inst [$block getInsts] {
        foreach kind {data address select} {
            if {[string first "gen_pair\\\[$pair\\\].u_pair.write_${kind}_q\\\[" [$inst getName]] >= 0} {
                lappend writers $inst
            }
        }
    }
    if {[llength $writers] != 138} {
        error "pair $pair has [llength $writers] write registers, not 138"
    }
    set region [odb::dbRegion_create $block store_write_$pair]
    odb::dbBox_create $region $left $read_top $right $write_top
    foreach inst $writers {
        $region addInst $inst
    }
    puts [format "store pair %d: write registers held in y %.2f-%.2f um" $pair [expr {$read_top / double($units)}] \
        [expr {$write_top / double($units)}]]
}
