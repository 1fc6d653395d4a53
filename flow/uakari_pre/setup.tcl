# Engine top settings

# Macros and partitions
# The partitions come in as hard macros: their LEF abstracts and one timing view per corner, written from their
# placed databases.
set flow::macro_lefs [list [file join $flow::platform lef fakeram_256x128.lef]]
set flow::macro_libs [list [file join $flow::platform lib NLDM fakeram_256x128.lib]]
foreach block {fft_lane paganin_filter} {
    set folder [file join [file dirname $flow::build] $block]
    lappend flow::block_views $block [dict create lef [file join $folder $block.lef] \
        slow [file join $folder ${block}_slow.lib] fast [file join $folder ${block}_fast.lib] \
        typical [file join $folder ${block}_typical.lib]]
}

# Layers
# The top routes signals on M2 to M7 above the partitions' M1 to M6, and its power mesh on M8 and M9.
set flow::signal_layers M2-M7
set flow::clock_layers M4-M7
set pin_layer M5

# The platform gives M8 and M9 no resistance, which stops grid analysis; these are the extraction rules' values.
set flow::layer_resistance {M8 8.4e-3 M9 8.9e-3}

# Cells
# The top's long band wires are left to repair, whose chains of the smallest buffer took 250 ps on one of them
# (runs/top_route.rst); its buffers start at the next size.
set flow::dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFASRHQN* DFFL* SDFL* DHL* DLL* BUFx2_ASAP7_75t_*}
set port_buffer BUFx3_ASAP7_75t_R

# Floorplan
# The partitions stand in one row with 10 um channels, the store's sixteen macros along the north edge, and the
# band between them. The least end width and band height, the strip height and the gap between bank pairs are
# chosen here; the band, the ends and the pair channels follow from them, the outline and the partitions' sizes.
# The outline was fixed at RTL freeze, 2:1. Its width is 0.024 um plus a whole number of 0.096 um, so that an M5
# track lies exactly on the midpoint of the south edge for the clock pin.
set die_width 461.208
set die_height 230.604
set core_margin 1.08
set partition_channel 10.0
set end_width 15.0
set band_height 20.0
set strip_height 12.0
set pair_gap 4.32
set macro_halo {2.16 1.08}
set tap_distance 25
set row_min_width 14

# Scan
# Chains 0 and 1 take the west and east halves of the clk flops, chain 2 the pclk flops; chains 3 to 7 run through
# the partitions and are wired in the RTL.
set scan_chains {
    {clk west scan_in[0] scan_out[0]}
    {clk east scan_in[1] scan_out[1]}
    {pclk all scan_in[2] scan_out[2]}
}
set chain_start west
set synchronizer_first_stage {*.stage1$_*}
set scan_buffer BUFx3_ASAP7_75t_R
set test_buffer BUFx4_ASAP7_75t_R
set test_fanout 24
