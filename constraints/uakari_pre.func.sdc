# uakari_pre, functional mode (ps, fF)

# Clocks
set core_period 909
set apb_period 10000
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name pclk -period $apb_period [get_ports pclk]
set_clock_uncertainty -setup 27 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]
set_max_transition -clock_path 60 [all_clocks]

# Test controls
# The layout flow may set test_controls_free to time scan_en and test_mode as ordinary inputs, so that repair
# also sees the shift paths; sign-off always reads the case analysis below.
if {[info exists test_controls_free] && $test_controls_free} {
    set_input_delay -clock clk [expr {$core_period / 2}] [get_ports {scan_en test_mode}]
} else {
    # Scan enable is held low by the chip outside test.
    set_case_analysis 0 [get_ports scan_en]
    # Test mode is held low by the chip outside test, so both resets pass their synchronizers.
    set_case_analysis 0 [get_ports test_mode]
}

# Drivers and loads
# Views for the chip are written without the driver, which would otherwise count into every arc.
if {![info exists no_port_drivers] || !$no_port_drivers} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set pclk_edge [at_mean_arrival pclk]

# Stream budgets
# The fabric's flops sit at the chip's full 595 ps insertion and ours at a mean of about 490 ps, so the fabric
# launches and captures 105 ps late against our mean edge. We take that off the input's setup time and add it to
# the output's hold, so that output hold against the fabric is closed inside the engine.
set fabric_lag [expr {595 - 490}]
set stream_input_max [expr {365 + $fabric_lag}]
set stream_output_min [expr {0 - $fabric_lag}]

# Stream input
set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast m_axis_tready}]
set_input_delay {*}$clk_edge -max $stream_input_max $stream_inputs
set_input_delay {*}$clk_edge -min 0 $stream_inputs

# Stream output
set stream_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast s_axis_tready}]
set_output_delay {*}$clk_edge -max 410 $stream_outputs
set_output_delay {*}$clk_edge -min $stream_output_min $stream_outputs

# APB
set apb_inputs [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set_input_delay {*}$pclk_edge -max 5000 $apb_inputs
set_input_delay {*}$pclk_edge -min 0 $apb_inputs
set apb_outputs [get_ports {prdata[*] pready pslverr irq}]
set_output_delay {*}$pclk_edge -max 5000 $apb_outputs
set_output_delay {*}$pclk_edge -min 0 $apb_outputs

# Resets
# rst_n is asserted at any time and goes only into two-flop synchronizers. We bound the wire to their first
# stages to one core period and check no hold there.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# No hold check on the asynchronous core reset, which only synchronizers read.
set_false_path -hold -from [get_ports rst_n]
# presetn is asserted at any time and goes only into two-flop synchronizers in both domains. We bound it to one
# core period, the shorter of the two.
set_max_delay $core_period -ignore_clock_latency -from [get_ports presetn]
# No hold check on the asynchronous APB reset, which only synchronizers read.
set_false_path -hold -from [get_ports presetn]

# Crossings between clk and pclk
# Each such path is a request, acknowledge, irq or reset level into a two-flop synchronizer, or address and data
# that stay still while the request is up. One core period keeps every bit well inside the two synchronizer
# cycles that the handshake waits, from either side.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# No hold check across the asynchronous clocks, whose edges have no fixed relation.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# The same bound from the core to the APB side.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# No hold check across the asynchronous clocks, whose edges have no fixed relation.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# Scan
# Chains 0, 1 and 3 to 7 shift on clk, chain 2 on pclk.
set clk_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
# Chains 3 to 7 start in the partitions, whose views keep 380 ps of each input path inside, so the scan inputs get
# 300 ps outside the engine rather than half the period. Scan data only matters in shift mode, at 10 ns.
set scan_input_share 300
set_input_delay {*}$clk_edge -max $scan_input_share $clk_scan_in
set_input_delay {*}$clk_edge -min 0 $clk_scan_in
set_output_delay {*}$clk_edge -max [expr {$core_period / 2}] $clk_scan_out
set_output_delay {*}$clk_edge -min 0 $clk_scan_out
set_input_delay {*}$pclk_edge -max [expr {$apb_period / 2}] [get_ports {scan_in[2]}]
set_input_delay {*}$pclk_edge -min 0 [get_ports {scan_in[2]}]
set_output_delay {*}$pclk_edge -max [expr {$apb_period / 2}] [get_ports {scan_out[2]}]
set_output_delay {*}$pclk_edge -min 0 [get_ports {scan_out[2]}]
