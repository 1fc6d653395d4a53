# The engine as one instance in a chip: the specification's stream and APB budgets against the chip's fabric (ps, fF)
# fabric_insertion and apb_insertion are set by the session that reads this file.

# Clocks
# The clock ports reach the engine's clock pins without a tree. The chip balances its fabric to the engine's
# insertion cap, so the fabric's flops see the core clock that long after the engine's pin, and the APB fabric
# is balanced to the engine's own pclk insertion.
set core_period 909
set apb_period 10000
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name pclk -period $apb_period [get_ports pclk]
create_clock -name fabric -period $core_period
set_clock_latency -source $fabric_insertion [get_clocks fabric]
create_clock -name apb -period $apb_period
set_clock_latency -source $apb_insertion [get_clocks apb]
set_propagated_clock [get_clocks {clk pclk}]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Drivers and loads, as the engine's views were written for
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Stream input
set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast m_axis_tready}]
set_input_delay -clock fabric -max 365 $stream_inputs
set_input_delay -clock fabric -min 0 $stream_inputs

# Stream output
set stream_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast s_axis_tready}]
set_output_delay -clock fabric -max 410 $stream_outputs
set_output_delay -clock fabric -min 0 $stream_outputs

# APB
set apb_inputs [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set_input_delay -clock apb -max 5000 $apb_inputs
set_input_delay -clock apb -min 0 $apb_inputs
set apb_outputs [get_ports {prdata[*] pready pslverr irq}]
set_output_delay -clock apb -max 5000 $apb_outputs
set_output_delay -clock apb -min 0 $apb_outputs
