# paganin_filter, scan shift mode (ps, fF)

# Clock
set shift_period 10000
create_clock -name clk -period $shift_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_max_transition -clock_path 60 [all_clocks]

# Test controls
# Shift holds scan_en high, which also opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
if {![info exists no_port_drivers] || !$no_port_drivers} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
# Each output group takes the least wire and pin load that the top's extraction gives it, for hold on its fastest edge.
set_load 0.56 [get_ports {out_re[*] out_im[*]}]
set_load 0.96 [get_ports {out_valid[*]}]
set_load 0.82 [get_ports log_error]
set_load 0.78 [get_ports {scan_out[*]}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Port budget
# Hold does not depend on the period, so the minimum delays are those of the functional mode (59 ps early for
# OCV, the port-register window, uncertainty and flat timing). The tester's side takes half the shift period.
set port_min -59
set port_max [expr {$shift_period / 2}]

source /opt/signoff/sdc.tcl
set clock_edge [at_mean_arrival clk]

# Filter ports
set filter_inputs [get_ports {rst_n advance mode[*] tile_exp[*] lane_valid[*] lane_first[*] lane_re[*] lane_im[*]
    coef_write coef_addr[*] coef_wdata[*]}]
set_input_delay {*}$clock_edge -max $port_max $filter_inputs
set_input_delay {*}$clock_edge -min $port_min $filter_inputs
set filter_outputs [get_ports {out_valid[*] out_re[*] out_im[*] log_error}]
set_output_delay {*}$clock_edge -max $port_max $filter_outputs
set_output_delay {*}$clock_edge -min $port_min $filter_outputs

# Scan chain
set_input_delay {*}$clock_edge -max $port_max [get_ports {scan_in[*]}]
set_input_delay {*}$clock_edge -min $port_min [get_ports {scan_in[*]}]
set_output_delay {*}$clock_edge -max $port_max [get_ports {scan_out[*]}]
set_output_delay {*}$clock_edge -min $port_min [get_ports {scan_out[*]}]
