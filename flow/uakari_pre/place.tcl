# Engine top placement settings
# The top's cells fill a small part of the free area. Timing-driven placement would buffer its long buses while
# the cells still stand far apart and keep those buffers (40% more area in a first trial), so it leaves the netlist
# alone and repair buffers the nets from their final places.
set placement_density 0.55
set placement_options {-keep_resize_below_overflow 0}
set setup_margin 10

# Hold before the tree
# With ideal clocks the top's registers launch at zero while the partitions' views and the stream outputs ask for
# hold against the tree's real arrivals, so setup repair padded 1,190 ends before the tree was built (1,206 buffers
# in top-33, every one kept). Hold is repaired behind the tree only.
set_false_path -hold -from [all_clocks]
