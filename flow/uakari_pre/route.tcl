# Engine top routing settings

# Global routes
# Signals route on M2 to M7; M7 alone crosses the partitions. A twentieth of each layer is kept back for the
# detailed router. With the kit flow's quarter, the band along the filter's pins ended 26 tracks over the reduced
# capacity, and with a tenth 2 (runs/top_route.rst); with a twentieth the global routes end with no overflow and
# the detailed routes stay clean.
set layer_adjustments {M2-M5 0.05 M6 0 M7 0.05}

# Over the store M6 is the only free horizontal layer, and the store's cross-pair nets and their repair buffers run
# along the rows north of the macros. With a twentieth of M6 kept back there the global routes ended one track over
# on the north edge's gcell row (top-28a), and over a macro once those rows were taken away (top-28b). M6 keeps its
# twentieth south of the store, where the band and the partitions' row take an ECO's buffers and wires.
set store_bottom [tcl::mathfunc::min {*}[lmap inst [[ord::get_db_block] getInsts] {
    expr {[[$inst getMaster] getName] eq "fakeram_256x128" ? [lindex [$inst getLocation] 1] : inf}
}]]
set store_bottom [expr {$store_bottom / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set region_adjustments [list M6 0.05 [list 0 0 $die_width $store_bottom]]

# Repair on the global routes
set route_setup_margin 10
set route_hold_margin -15
set route_hold_setup_margin 5

# Detailed routes
set bottom_layer M2
set top_layer M7
set detailed_route_options {-or_seed 1}
