# Engine top spare cells for metal-only changes

# Group mix
# The kit has no 2:1 multiplexer cell, so the group's multiplexers are AO22 cells, the form synthesis gives the
# top's own, with the group's inverters for the inverted select. Every cell is a regular-threshold cell that repair
# may use, as most of the top's cells are.
set spare_mix {
    nand2 NAND2x1_ASAP7_75t_R 2
    nor2 NOR2x1_ASAP7_75t_R 2
    inv INVx1_ASAP7_75t_R 2
    aoi22 AOI22x1_ASAP7_75t_R 1
    oai22 OAI22x1_ASAP7_75t_R 1
    mux AO22x1_ASAP7_75t_R 2
    buf BUFx4_ASAP7_75t_R 2
    flop SDFHx1_ASAP7_75t_R 3
}
set spare_tie TIELOx1_ASAP7_75t_R

# Groups are spread so that every point of a region lies within the reach (Manhattan, to the group's centre), and
# each may stand up to the search distance north or south of its place. The limit is 60 um; the rest is left for
# the legalizer's moves and the group's own width of about 9 um.
set spare_reach 40.0
set spare_search 5.0

namespace eval spares {}

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Partition row and store
# The partitions are the blocks that have views of their own, every other block is a store macro.
set partition_boxes {}
set store_boxes {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[dict exists $flow::block_views [$master getName]]} {
        lappend partition_boxes $corners
    } else {
        lappend store_boxes $corners
    }
}
if {[llength $partition_boxes] == 0 || [llength $store_boxes] == 0} {
    error "spares: found [llength $partition_boxes] partitions and [llength $store_boxes] store macros"
}
proc spares::bounds {boxes} {
    set lows_x {}
    set lows_y {}
    set highs_x {}
    set highs_y {}
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        lappend lows_x $x0
        lappend lows_y $y0
        lappend highs_x $x1
        lappend highs_y $y1
    }
    return [list [tcl::mathfunc::min {*}$lows_x] [tcl::mathfunc::min {*}$lows_y] \
        [tcl::mathfunc::max {*}$highs_x] [tcl::mathfunc::max {*}$highs_y]]
}
lassign [spares::bounds $partition_boxes] row_left row_bottom row_right row_top
lassign [spares::bounds $store_boxes] - store_bottom - store_top

# Regions
# The strip, the band and the two ends, and every gap between neighbouring store macros.
set regions [dict create \
    strip [list [$core xMin] [$core yMin] [$core xMax] $row_bottom] \
    band [list [$core xMin] $row_top [$core xMax] $store_bottom] \
    west_end [list [$core xMin] $row_bottom $row_left $row_top] \
    east_end [list $row_right $row_bottom [$core xMax] $row_top]]
set store_boxes [lsort -integer -index 0 $store_boxes]
set gap 0
foreach west [lrange $store_boxes 0 end-1] east [lrange $store_boxes 1 end] {
    dict set regions gap_$gap [list [lindex $west 2] $store_bottom [lindex $east 0] $store_top]
    incr gap
}

# Each region shrinks to the rows inside it, so halos and rows dropped for their width fall away. A gap between
# store macros with rows in it is a pair channel, and one without rows is no region. Cell regions (the store's read
# and write registers in the pair channels) are cut out, and the tallest part left is the region. Where that part is
# lower than the reach, the region stays whole, and a group that stands in a cell region joins it, since the
# legalizer keeps every other cell out of a cell region.
set reach [expr {round($spare_reach * $units)}]
set cell_regions {}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend cell_regions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $region]
    }
}

set usable {}
set channel 0
dict for {name box} $regions {
    lassign $box x0 y0 x1 y1
    set spans [list [list $y0 $y1]]
    foreach cut $cell_regions {
        lassign $cut cut_x0 cut_y0 cut_x1 cut_y1
        if {$cut_x0 >= $x1 || $cut_x1 <= $x0} {
            continue
        }
        set left {}
        foreach span $spans {
            lassign $span low high
            if {$cut_y0 > $low} {
                lappend left [list $low [expr {min($high, $cut_y0)}]]
            }
            if {$cut_y1 < $high} {
                lappend left [list [expr {max($low, $cut_y1)}] $high]
            }
        }
        set spans $left
    }
    set tallest [lindex [lsort -integer -decreasing -index 2 [lmap span $spans {
        list {*}$span [expr {[lindex $span 1] - [lindex $span 0]}]
    }]] 0]
    if {[llength $tallest] > 0 && [lindex $tallest 2] >= $reach} {
        lassign $tallest y0 y1
    }
    set rows {}
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] < $x1 && [$row_box xMax] > $x0 && [$row_box yMin] >= $y0 && [$row_box yMax] <= $y1} {
            lappend rows $row
        }
    }
    if {[llength $rows] == 0} {
        continue
    }
    set row_boxes [lmap row $rows {
        set row_box [$row getBBox]
        list [expr {max([$row_box xMin], $x0)}] [$row_box yMin] [expr {min([$row_box xMax], $x1)}] [$row_box yMax]
    }]
    if {[string match gap_* $name]} {
        set name channel_$channel
        incr channel
    }
    dict set usable $name [list [spares::bounds $row_boxes] $rows]
}

# Group centres
# A region is cut into equal parts, the fewest for which half a part's width plus half its height stays within the
# reach, and each part takes a group at its centre.
proc spares::grid_of {width height reach} {
    set best {}
    for {set across 1} {$across <= 64} {incr across} {
        set left [expr {$reach - $height / (2.0 * $across)}]
        if {$left <= 0} {
            continue
        }
        set along [expr {max(1, int(ceil($width / (2.0 * $left))))}]
        if {$best eq "" || $along * $across < [lindex $best 0] * [lindex $best 1]} {
            set best [list $along $across]
        }
    }
    return $best
}

# Cells already placed, by the row that holds their centre, since global placement leaves them between rows
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    set cell_row [expr {[$core yMin] + ([$box yCenter] - [$core yMin]) / $row_height * $row_height}]
    dict lappend row_cells $cell_row [list [$box xMin] [$box xMax]]
}

# The row for a group: of the rows within the search distance of the centre, the one with the least cell width
# next to it. The pair channels are the top's most crowded area, so a group takes the emptiest row near its place
# and pushes the fewest cells aside.
proc spares::row_at {rows row_cells x y width search} {
    set best ""
    foreach row $rows {
        set row_box [$row getBBox]
        if {abs(([$row_box yMin] + [$row_box yMax]) / 2.0 - $y) > $search} {
            continue
        }
        set filled 0
        if {[dict exists $row_cells [$row_box yMin]]} {
            foreach span [dict get $row_cells [$row_box yMin]] {
                lassign $span low high
                set filled [expr {$filled + max(0, min($high, $x + $width) - max($low, $x - $width))}]
            }
        }
        if {$best eq "" || $filled < [lindex $best 0]} {
            set best [list $filled $row]
        }
    }
    return [lindex $best 1]
}

set search [expr {round($spare_search * $units)}]
set db [ord::get_db]
set group_width 0
foreach {kind master count} $spare_mix {
    incr group_width [expr {$count * [[$db findMaster $master] getWidth]}]
}
incr group_width [[$db findMaster $spare_tie] getWidth]

# Groups
# Each group stands in one row, its tie cell first, and every input pin of the group is on the tie cell's net.
# Cells and tie nets are dont_touch, so repair neither sizes nor removes them; the clock stage lets every net go,
# the tie nets too, but the cells stay held. They stay placed, not fixed, so the legalizer puts them on free sites
# with the rest; its moves are a few sites against the margin in the reach.
set groups 0
set spare_area 0.0
dict for {name entry} $usable {
    lassign $entry box rows
    lassign $box x0 y0 x1 y1
    lassign [spares::grid_of [expr {$x1 - $x0}] [expr {$y1 - $y0}] $reach] along across
    for {set j 0} {$j < $across} {incr j} {
        for {set i 0} {$i < $along} {incr i} {
            set centre_x [expr {$x0 + ($i + 0.5) * ($x1 - $x0) / $along}]
            set centre_y [expr {$y0 + ($j + 0.5) * ($y1 - $y0) / $across}]
            set row [spares::row_at $rows $row_cells $centre_x $centre_y $group_width $search]
            set row_box [$row getBBox]
            set site [[$row getSite] getWidth]
            set x [expr {round($centre_x - $group_width / 2.0)}]
            set x [expr {max([$row_box xMin], min([$row_box xMax] - $group_width, $x))}]
            set x [expr {[$row_box xMin] + ($x - [$row_box xMin]) / $site * $site}]
            set prefix spare_${name}_[expr {$j * $along + $i}]

            set tie [odb::dbInst_create $block [$db findMaster $spare_tie] ${prefix}_tie]
            set low [odb::dbNet_create $block ${prefix}_low]
            [$tie findITerm L] connect $low
            set cells [list $tie]
            foreach {kind master count} $spare_mix {
                for {set k 0} {$k < $count} {incr k} {
                    set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_${kind}_$k]
                    foreach iterm [$inst getITerms] {
                        if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] ni {POWER GROUND}} {
                            $iterm connect $low
                        }
                    }
                    lappend cells $inst
                }
            }
            foreach inst $cells {
                set master [$inst getMaster]
                $inst setOrient [$row getOrient]
                $inst setLocation $x [$row_box yMin]
                $inst setPlacementStatus PLACED
                $inst setDoNotTouch 1
                incr x [$master getWidth]
                set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($units) / $units}]
            }
            $low setDoNotTouch 1
            foreach cut $cell_regions {
                lassign $cut cut_x0 cut_y0 cut_x1 cut_y1 region
                if {$centre_x > $cut_x0 && $centre_x < $cut_x1
                        && [$row_box yMin] >= $cut_y0 && [$row_box yMax] <= $cut_y1} {
                    foreach inst $cells {
                        $region addInst $inst
                    }
                }
            }
            incr groups
        }
    }
    puts [format "spares: %-10s %2d groups in x %.2f-%.2f, y %.2f-%.2f um" $name [expr {$along * $across}] \
        [expr {$x0 / double($units)}] [expr {$x1 / double($units)}] [expr {$y0 / double($units)}] \
        [expr {$y1 / double($units)}]]
}
puts [format "spares: %d groups, %.1f um2" $groups $spare_area]
