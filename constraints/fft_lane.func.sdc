# fft_lane, functional mode (ps, fF)

# Clock
set core_period 909
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_max_transition -clock_path 60 [all_clocks]

# Test controls
# test_mode reaches nothing here, since the partition's reset comes already synchronized from the top. The
# layout flow may set test_controls_free to time scan_en as an ordinary input, so that repair also sees the
# shift paths; sign-off always reads the case analysis below.
if {[info exists test_controls_free] && $test_controls_free} {
    set_input_delay -clock clk [expr {$core_period / 2}] [get_ports scan_en]
} else {
    # Scan enable is held low by the chip outside test.
    set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
# Views for the top are written without the driver, which would otherwise count into every arc.
if {![info exists no_port_drivers] || !$no_port_drivers} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# Port budget
# Every port talks to a top register on this lane's own tap. That path has up to 515 ps of unshared tree (280 ps
# from the tap to a top flop, 235 ps from the clock port to a port register), so 5% OCV is 26 ps. The port
# registers land within a 20 ps window, hold uncertainty is 8 ps, and flat timing may read 5 ps worse than this
# block alone: data may come 59 ps early, and the lane closes that hold itself for any of the four placements.
set unshared_ocv 26
set port_window 20
set hold_uncertainty 8
set flat_margin 5
set port_min [expr {-($unshared_ocv + $port_window + $hold_uncertainty + $flat_margin)}]

# An input path keeps 380 ps of the cycle inside the partition and an output path 220 ps. Every input lands on a
# port register and every output leaves one, and at FF each needs up to about 110 ps of delay to meet the 59 ps
# minimum delay above (with a macro's 50 ps hold for advance, below); at SS those delay cells take about twice that,
# which 180 ps did not leave. The top keeps 909 - 27 - 380 = 502 ps for its register and wires to an input, and
# 282 ps between a lane output and a filter input, which its band wires meet.
set input_share 380
set output_share 220
set port_max_in [expr {$core_period - 27 - $input_share}]
set port_max_out [expr {$core_period - 27 - $output_share}]

source /opt/signoff/sdc.tcl
set clock_edge [at_mean_arrival clk]

# Lane input
set lane_inputs [get_ports {rst_n inverse round_even in_valid in_first in_re[*] in_im[*]}]
set_input_delay {*}$clock_edge -max $port_max_in $lane_inputs
set_input_delay {*}$clock_edge -min $port_min $lane_inputs

# Enable
# advance drives the macros' read enables with no register between, and with the tree's OCV those paths need
# about 150 ps of delay cells at FF and two to three times that at SS. The top drives advance from its own register for
# this partition, placed on the partition's tap beside the pin, so it keeps only 362 ps of the cycle and the
# partition 520.
set advance_share 520
set port_max_advance [expr {$core_period - 27 - $advance_share}]
set_input_delay {*}$clock_edge -max $port_max_advance [get_ports advance]
set_input_delay {*}$clock_edge -min $port_min [get_ports advance]

# Lane output
set lane_outputs [get_ports {out_valid out_first out_re[*] out_im[*] saturated}]
set_output_delay {*}$clock_edge -max $port_max_out $lane_outputs
set_output_delay {*}$clock_edge -min $port_min $lane_outputs

# Scan
set_input_delay {*}$clock_edge -max $port_max_in [get_ports {scan_in[*]}]
set_input_delay {*}$clock_edge -min $port_min [get_ports {scan_in[*]}]
set_output_delay {*}$clock_edge -max $port_max_out [get_ports {scan_out[*]}]
set_output_delay {*}$clock_edge -min $port_min [get_ports {scan_out[*]}]
