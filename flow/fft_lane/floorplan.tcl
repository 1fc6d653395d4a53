# Lane floorplan: pins on the north edge, the 64x64 delay line in the south-east corner

lassign [flow::partition_floorplan $die_width $core_height $core_margin $utilization_target $tap_share] \
    die_width die_height core_left core_bottom core_right core_top

# Delay line RAM
# Its pins are all on its west edge, so R0 in the south-east corner faces them to the logic.
lassign [flow::instances_of fakeregfile_64x64] delay_ram
lassign [flow::master_size fakeregfile_64x64] ram_width ram_height
place_macro -macro_name $delay_ram -orientation R0 -location [list [expr {$core_right - $ram_width}] $core_bottom]

# Pins
# Inputs from the store's read path lie west of the clock, outputs towards the filter east of it.
set west_pins [concat [flow::port_bits in_re] [flow::port_bits in_im] in_valid in_first \
    rst_n advance inverse round_even scan_en test_mode {scan_in[0]}]
set east_pins [concat {scan_out[0]} out_valid out_first [flow::port_bits out_re] [flow::port_bits out_im] saturated]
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
