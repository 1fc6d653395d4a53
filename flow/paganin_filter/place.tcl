# Filter placement settings
set placement_density 0.65
set setup_margin 10
set placement_options {}
