# Filter settings

# Macros
set flow::macro_lefs [list [file join $flow::platform lef fakeram_256x64.lef]]
set flow::macro_libs [list [file join $flow::platform lib NLDM fakeram_256x64.lib]]

# Layers
# The filter routes on M2 to M6, with its supply pins on M6 for the top's grid, and its signal pins on M5.
set flow::signal_layers M2-M6
set flow::clock_layers M4-M6
set pin_layer M5

# Cells
# The kit's weakest sizes (*x1p*, *xp*) are left to synthesis, and DFFHQx4 has no scan twin. Clock gates stay
# off SLVT, so that the gated branches of the LVT tree scale with the others from corner to corner.
set flow::dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFASRHQN* DFFL* SDFL* DHL* DLL* ICG*_ASAP7_75t_SL}
set port_buffer BUFx2_ASAP7_75t_R

# Floorplan
set utilization_target 0.52
set tap_share 0.005
set core_height 110.16
# The outline was fixed at RTL freeze from 52% utilization after routing.
set die_width 97.944
set core_margin 1.08
set pin_step 0.24
set macro_halo {2.16 1.08}
set macro_stack_gap 2.16
set tap_distance 25

# Scan
set scan_chains {{clk all scan_in[0] scan_out[0]}}
set chain_start north
set synchronizer_first_stage {*.stage1$_*}
set scan_buffer BUFx2_ASAP7_75t_R
set test_buffer BUFx4_ASAP7_75t_R
set test_fanout 24
