# Hand-off abstract and netlists of one level, from its final database
# The database is read and never written back.
source [file join [file dirname [info script]] common.tcl]

set layout [flow::setting HANDOFF_LAYOUT [file join $flow::root build $flow::level]]
set out [flow::setting HANDOFF_OUT $flow::build]
file mkdir $out
read_db [file join $layout final.odb]
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Supply pins on the mesh
# The grid names its pins on the top layer alone. The chip's bump straps may land on the layer below as well, so
# each strap of a rail on a listed layer becomes a shape of that rail's pin.
proc supply_pin_layers {bterm} {
    set layers {}
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            dict set layers [[$box getTechLayer] getName] 1
        }
    }
    return [dict keys $layers]
}

foreach layer_name [flow::setting HANDOFF_SUPPLY_LAYERS ""] {
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
        error "no layer $layer_name"
    }
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        set bterm [$block findBTerm [$net getName]]
        if {$bterm eq "NULL"} {
            error "supply net [$net getName] has no pin"
        }
        if {$layer_name in [supply_pin_layers $bterm]} {
            continue
        }
        set pin [odb::dbBPin_create $bterm]
        set added 0
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                if {![$box isVia] && [$box getTechLayer] eq $layer} {
                    odb::dbBox_create $pin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                    incr added
                }
            }
        }
        if {$added == 0} {
            error "[$net getName] has no strap on $layer_name"
        }
        $pin setPlacementStatus FIRM
        puts "supply pin [$net getName]: $added shapes on $layer_name"
    }
}

# Abstract
write_abstract_lef -bloat_occupied_layers [file join $out $flow::level.lef]

# Netlists without the cells that have no signal pin (fill, taps, decaps)
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {$signals == 0} {
            lappend physical [$master getName]
        }
    }
}
puts "left out of the netlists: [lsort $physical]"
write_verilog -remove_cells $physical [file join $out $flow::level.v]
write_verilog -include_pwr_gnd -remove_cells $physical [file join $out $flow::level.pg.v]
