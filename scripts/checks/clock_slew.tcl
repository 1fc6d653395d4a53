# Slew at every pin of the clock networks
# Pins are found cell by cell, since a hierarchical pin search of a linked hierarchy stops OpenSTA.
source [file join [file dirname [info script]] flat_design.tcl]

foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} {
        continue
    }
    foreach pin [get_pins -of_objects $cell] {
        if {[sta::is_clock $pin]} {
            record slew [get_full_name $pin] [get_property $cell ref_name] [get_property $pin slew_max]
        }
    }
}
record end
close $records
