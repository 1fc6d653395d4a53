# Filter floorplan: pins on the north edge, the five coefficient RAMs against the west, south and east edges

lassign [flow::partition_floorplan $die_width $core_height $core_margin $utilization_target $tap_share] \
    die_width die_height core_left core_bottom core_right core_top

# Coefficient RAMs
# Their pins are all on one long edge. Two stand in a column on the west edge turned MY and two on the east edge in
# R0, so that the pins face the logic between them, and the fifth stands at the middle of the south edge. Stacked
# RAMs keep a gap between them, since the router found no clean way into the lowest pins of an abutted upper RAM.
lassign [flow::master_size fakeram_256x64] ram_width ram_height
lassign [flow::instances_of fakeram_256x64] bank0 bank1 bank2 bank3 bank4
place_macro -macro_name $bank0 -orientation MY -location [list $core_left $core_bottom]
set upper_row [expr {$core_bottom + $ram_height + $macro_stack_gap}]
place_macro -macro_name $bank1 -orientation MY -location [list $core_left $upper_row]
place_macro -macro_name $bank2 -orientation R0 \
    -location [list [flow::snap [expr {($core_left + $core_right - $ram_width) / 2}] 0.054] $core_bottom]
place_macro -macro_name $bank3 -orientation R0 -location [list [expr {$core_right - $ram_width}] $core_bottom]
place_macro -macro_name $bank4 -orientation R0 -location [list [expr {$core_right - $ram_width}] $upper_row]

# Pins
# Lanes 0 and 1 come from the west and lanes 2 and 3 from the east, each with its results next to its inputs.
# Coefficient writes and controls sit on both sides of the clock.
proc lane_pins {lane} {
    set low [expr {16 * $lane}]
    set pins [list "lane_valid\[$lane\]" "lane_first\[$lane\]"]
    foreach bus {lane_re lane_im} {
        for {set bit $low} {$bit < $low + 16} {incr bit} {
            lappend pins "$bus\[$bit\]"
        }
    }
    lappend pins "out_valid\[$lane\]"
    foreach bus {out_re out_im} {
        for {set bit $low} {$bit < $low + 16} {incr bit} {
            lappend pins "$bus\[$bit\]"
        }
    }
    return $pins
}
set coefficient_data [flow::port_bits coef_wdata]
set west_pins [concat [lane_pins 0] [lane_pins 1] [lrange $coefficient_data 0 31] [flow::port_bits coef_addr] \
    coef_write rst_n advance [flow::port_bits mode] scan_en test_mode {scan_in[0]}]
set east_pins [concat {scan_out[0]} log_error [flow::port_bits tile_exp] [lrange $coefficient_data 32 63] \
    [lreverse [lane_pins 2]] [lreverse [lane_pins 3]]]
set middle [expr {$die_width / 2}]
flow::place_edge_pins north $pin_layer $west_pins [expr {$middle - $pin_step * [llength $west_pins]}] $pin_step
flow::place_edge_pins north $pin_layer clk $middle $pin_step
flow::place_edge_pins north $pin_layer $east_pins [expr {$middle + $pin_step}] $pin_step

# Scan flops and taps
# The test ports stay unbuffered until their own trees are built behind the stitched chains.
set swapped [flow::swap_scan_flops scan_en]
puts "scan flops: $swapped, registers left without scan: [llength [flow::unscanned_registers]]"
foreach port {scan_en test_mode} {
    [flow::port_net $port] setDoNotTouch 1
}
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1]
