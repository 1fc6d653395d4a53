# Engine top placement settings
# The top's cells fill a small part of the free area. Timing-driven placement would buffer its long buses while
# the cells still stand far apart and keep those buffers (40% more area in a first trial), so it leaves the netlist
# alone and repair buffers the nets from their final places.
set placement_density 0.55
set placement_options {-keep_resize_below_overflow 0}
set setup_margin 10
