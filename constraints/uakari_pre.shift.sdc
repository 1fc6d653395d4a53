# uakari_pre, scan shift mode (ps, fF)

# Clocks
set shift_period 10000
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name pclk -period $shift_period [get_ports pclk]
set_clock_uncertainty -setup 27 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]
set_max_transition -clock_path 60 [all_clocks]

# Test controls
# Shift holds scan_en high, which also opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
# Test mode is held high through a test, so both resets bypass their synchronizers.
set_case_analysis 1 [get_ports test_mode]
# The tester holds both resets inactive while the chains shift; otherwise the synchronizers' test-mode bypass would
# time a combinational path from rst_n to s_axis_tready that the two half-period port budgets leave no time for.
set_case_analysis 1 [get_ports {rst_n presetn}]

# Drivers and loads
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

# Port budgets
# The tester takes half the shift period. Hold does not depend on the period, so the stream outputs keep the
# functional mode's 105 ps against the fabric's later clock.
set tester_share [expr {$shift_period / 2}]
set stream_output_min [expr {0 - (595 - 490)}]

# Core side
set core_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast m_axis_tready}]
set_input_delay {*}$clk_edge -max $tester_share $core_inputs
set_input_delay {*}$clk_edge -min 0 $core_inputs
set stream_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast s_axis_tready}]
set_output_delay {*}$clk_edge -max $tester_share $stream_outputs
set_output_delay {*}$clk_edge -min $stream_output_min $stream_outputs

# APB side
set apb_inputs [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set_input_delay {*}$pclk_edge -max $tester_share $apb_inputs
set_input_delay {*}$pclk_edge -min 0 $apb_inputs
set apb_outputs [get_ports {prdata[*] pready pslverr irq}]
set_output_delay {*}$pclk_edge -max $tester_share $apb_outputs
set_output_delay {*}$pclk_edge -min 0 $apb_outputs

# Crossings between clk and pclk
# Each crossing is a request, acknowledge, irq or reset level into a two-flop synchronizer, or data that stays
# still while the request is up. In shift mode we bound these paths by one shift period.
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# No hold check across clocks that the tester drives from separate pins.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# The same bound from the core to the APB side.
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# No hold check across clocks that the tester drives from separate pins.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# Scan chains
# Chains 0, 1 and 3 to 7 shift on clk, chain 2 on pclk.
set clk_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$clk_edge -max $tester_share $clk_scan_in
set_input_delay {*}$clk_edge -min 0 $clk_scan_in
set_output_delay {*}$clk_edge -max $tester_share $clk_scan_out
set_output_delay {*}$clk_edge -min 0 $clk_scan_out
set_input_delay {*}$pclk_edge -max $tester_share [get_ports {scan_in[2]}]
set_input_delay {*}$pclk_edge -min 0 [get_ports {scan_in[2]}]
set_output_delay {*}$pclk_edge -max $tester_share [get_ports {scan_out[2]}]
set_output_delay {*}$pclk_edge -min 0 [get_ports {scan_out[2]}]
