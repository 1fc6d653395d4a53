# Layout picture of a stage's DEF, drawn by OpenROAD's viewer off screen at a fixed scale
# The supply wiring and supply pins are dropped from the picture's copy of the design, since at the scale of a
# whole level they would hide the cells.
source [file join [file dirname [info script]] common.tcl]
source [file join $flow::block_dir setup.tcl]

flow::read_lefs
read_def [file join $flow::build [flow::setting FLOW_STAGE place_detail].def]

foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
        foreach bterm [$net getBTerms] {
            foreach pin [$bterm getBPins] {
                odb::dbBPin_destroy $pin
            }
        }
    }
}

# At 0.25 um a pixel every row of cells is drawn
save_image -resolution 0.25 [flow::setting FLOW_PICTURE [file join $flow::build picture.png]]
