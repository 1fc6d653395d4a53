# Layout flow library: libraries, stage databases and reports

namespace eval flow {
    variable root [file normalize [file join [file dirname [info script]] .. ..]]
}

# Run settings
proc flow::setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set flow::level [flow::setting FLOW_LEVEL ""]
if {$flow::level eq ""} {
    error "FLOW_LEVEL names no level"
}
set flow::build [file normalize [flow::setting FLOW_BUILD "$flow::root/build/$flow::level"]]
set flow::netlist [file normalize [flow::setting FLOW_NETLIST "$flow::build/synth.v"]]
set flow::sdc [file normalize [flow::setting FLOW_SDC "$flow::root/constraints/$flow::level.func.sdc"]]
set flow::threads [flow::setting FLOW_THREADS 4]
set flow::platform [file join [flow::setting FLOW_HOME /opt/orfs/flow] platforms asap7]
set flow::block_dir [file join $flow::root flow $flow::level]
file mkdir $flow::build/reports

set_thread_count $flow::threads

# Kit libraries
# The stages time setup at the SS corner (0.63 V, 100 C) and hold at the FF corner. The TT corner serves only the
# partitions' typical views, which power analysis reads. Only the kit's release of each group is read, since the
# folder also holds a later copy of one SIMPLE library.
set flow::corner_tags {slow SS fast FF typical TT}
set flow::stage_corners {slow fast}
set flow::cell_groups {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
set flow::threshold_flavours {R L SL}

# Filled in by the level's setup.tcl
set flow::macro_lefs {}
set flow::macro_libs {}
set flow::block_views {}
set flow::layer_resistance {}

# Set by the layout tool's own settings, where a run names them (FLOW_TOOL_SETTINGS)
set flow::tool_settings [flow::setting FLOW_TOOL_SETTINGS ""]
set flow::tool_hold_options {}

proc flow::cell_libraries {corner_tag} {
    set files {}
    foreach flavour $flow::threshold_flavours {
        foreach {group date} $flow::cell_groups {
            set pattern [file join $flow::platform lib NLDM asap7sc7p5t_${group}_${flavour}VT_${corner_tag}_nldm_${date}.lib*]
            set found [glob -nocomplain $pattern]
            if {[llength $found] != 1} {
                error "expected one library for $pattern, found [llength $found]"
            }
            lappend files [lindex $found 0]
        }
    }
    return $files
}

proc flow::read_lefs {} {
    read_lef [file join $flow::platform lef asap7_tech_1x_201209.lef]
    foreach flavour $flow::threshold_flavours {
        read_lef [file join $flow::platform lef asap7sc7p5t_28_${flavour}_1x_220121a.lef]
    }
    foreach lef $flow::macro_lefs {
        read_lef $lef
    }
    foreach {name views} $flow::block_views {
        read_lef [dict get $views lef]
    }
}

# Libraries of the stage corners, or of the one corner named (timing views are written one corner a session)
proc flow::read_libraries {{only ""}} {
    set names [expr {$only eq "" ? $flow::stage_corners : [list $only]}]
    define_corners {*}$names
    foreach name $names {
        if {![dict exists $flow::corner_tags $name]} {
            error "unknown corner $name"
        }
        foreach lib [flow::cell_libraries [dict get $flow::corner_tags $name]] {
            read_liberty -corner $name $lib
        }
        foreach lib $flow::macro_libs {
            read_liberty -corner $name $lib
        }
        foreach {block views} $flow::block_views {
            read_liberty -corner $name [dict get $views $name]
        }
    }
}

# Extraction
# Routed wires are extracted by OpenROAD's extractor in a session of its own, with the rules' first model and the
# via resistances that sign-off's extraction sets, so that the ECO, the final reports, the partitions' views and
# sign-off all read the same parasitics. The router's own extractor gave about a tenth more wire capacitance than
# sign-off's on the same layouts (runs/extraction.rst).
set flow::cut_resistance {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}

proc flow::extract {def spef} {
    set lefs [list [file join $flow::platform lef asap7_tech_1x_201209.lef]]
    foreach flavour $flow::threshold_flavours {
        lappend lefs [file join $flow::platform lef asap7sc7p5t_28_${flavour}_1x_220121a.lef]
    }
    lappend lefs {*}$flow::macro_lefs
    foreach {name views} $flow::block_views {
        lappend lefs [file normalize [dict get $views lef]]
    }
    set ::env(FLOW_EXTRACT_LEFS) $lefs
    set ::env(FLOW_EXTRACT_DEF) [file normalize $def]
    set ::env(FLOW_EXTRACT_SPEF) [file normalize $spef]
    set ::env(FLOW_EXTRACT_CUTS) $flow::cut_resistance
    set ::env(FLOW_EXTRACT_RULES) [file join $flow::platform rcx_patterns.rules]
    set log [file rootname $spef].extract.log
    file delete $spef
    if {[catch {exec [flow::setting OPENROAD openroad] -no_splash -no_init -threads 1 -exit \
            [file join $flow::root flow lib extract.tcl] > $log 2>@1} message] || ![file exists $spef]} {
        error "extraction of $def failed (log $log): $message"
    }
}

# Stage databases
proc flow::open_stage {previous {corner ""}} {
    if {$previous eq ""} {
        flow::read_lefs
        flow::read_libraries $corner
        read_verilog $flow::netlist
        link_design $flow::level
    } else {
        read_db [file join $flow::build $previous.odb]
        flow::read_libraries $corner
    }
    flow::read_constraints
    source [file join $flow::platform setRC.tcl]
    foreach {layer resistance} $flow::layer_resistance {
        set_layer_rc -layer $layer -resistance $resistance
    }
    if {[llength [[ord::get_db_block] getTrackGrids]] > 0} {
        flow::set_layers
    }
    set_dont_use $flow::dont_use
    if {$flow::tool_settings ne ""} {
        source $flow::tool_settings
    }
}

# Global routes end within the adjusted capacity
# The router goes on past an overflow that still finds free tracks, and writes its congestion report only when
# some gcell edge is over. The report is cleared before each call and stops the stage if it reappears.
proc flow::stop_on_overflow {report} {
    if {![file exists $report]} {
        return
    }
    set channel [open $report]
    set edges [regexp -all -line {^violation type:} [read $channel]]
    close $channel
    error "global routes overflow: $edges gcell edges listed in $report"
}

# A constraint that names nothing stops the flow
proc flow::read_constraints {} {
    with_output_to_variable messages {read_sdc $flow::sdc}
    puts -nonewline $messages
    set unmatched [regexp -all -line -inline {^.*(?:not found|does nothing|matches nothing).*$} $messages]
    if {[llength $unmatched] > 0} {
        error "constraints name objects that do not exist:\n[join $unmatched \n]"
    }
}

# Every timing endpoint must be constrained. check_setup also lists endpoints that only a set_max_delay bounds (the
# reset synchronizers' first stages), so each one it lists counts as open only if no path to it has a required time.
proc flow::check_endpoints {} {
    with_output_to_variable messages {check_setup -verbose -unconstrained_endpoints}
    set open {}
    set bounded 0
    if {[regexp {unconstrained endpoint} $messages]} {
        foreach line [split $messages \n] {
            if {![regexp {^\s+(\S+)$} $line -> name]} {
                continue
            }
            set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
            set required 0
            if {[llength $pin] != 1} {
                lappend open $name
                continue
            }
            foreach path [find_timing_paths -to $pin -path_delay max] {
                if {abs([$path slack]) < 1.0} {
                    set required 1
                }
            }
            if {$required} {
                incr bounded
            } else {
                lappend open $name
            }
        }
    }
    puts "endpoints bounded by path delays alone: $bounded"
    if {[llength $open] > 0} {
        error "[llength $open] unconstrained endpoints:\n[join [lrange $open 0 19] \n]"
    }
}

# Every supply pin of every instance on a supply net
proc flow::check_supplies {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                if {$open < 10} {
                    puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
                }
                incr open
            }
        }
    }
    if {$open > 0} {
        error "$open supply pins are not connected"
    }
}

# Macros placed, fixed, inside the core, on the manufacturing grid and apart from each other
proc flow::check_macros {} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
    set core [$block getCoreArea]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    set faults {}
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
                || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
            lappend faults "$name is off the manufacturing grid"
        }
        foreach other $macros {
            set them [$other getBBox]
            if {$other ne $inst && [$box xMin] < [$them xMax] && [$them xMin] < [$box xMax]
                    && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
                lappend faults "$name overlaps [$other getName]"
            }
        }
    }
    if {[llength $faults] > 0} {
        error "illegal macros:\n[join $faults \n]"
    }
    return [llength $macros]
}

proc flow::set_layers {} {
    set_routing_layers -signal $flow::signal_layers -clock $flow::clock_layers
}

proc flow::save_stage {stage} {
    if {[[ord::get_db_block] findNet VDD] ne "NULL"} {
        global_connect
        flow::check_supplies
    }
    write_db [file join $flow::build $stage.odb]
    write_def [file join $flow::build $stage.def]
    write_verilog [file join $flow::build $stage.v]
}

# Design figures
proc flow::is_filler {master} {
    return [regexp {^(FILLER|DECAP)} [$master getName]]
}

proc flow::area_figures {} {
    set block [ord::get_db_block]
    set units [expr {double([$block getDbUnitsPerMicron])}]
    set figures [dict create std_area 0.0 macro_area 0.0 tap_area 0.0 cells 0 flops 0 scan_flops 0 buffers 0 \
        slvt_cells 0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[flow::is_filler $master]} {
            continue
        }
        set area [expr {[$master getWidth] * [$master getHeight] / $units / $units}]
        set name [$master getName]
        if {[$master isBlock]} {
            dict set figures macro_area [expr {[dict get $figures macro_area] + $area}]
        } elseif {[string match TAPCELL* $name]} {
            dict set figures tap_area [expr {[dict get $figures tap_area] + $area}]
        } else {
            dict set figures std_area [expr {[dict get $figures std_area] + $area}]
            dict incr figures cells
            if {[string match *_ASAP7_75t_SL $name]} {
                dict incr figures slvt_cells
            }
            if {[string match SDFH* $name]} {
                dict incr figures scan_flops
                dict incr figures flops
            } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $name]} {
                dict incr figures flops
            } elseif {[regexp {^(BUF|HB)} $name]} {
                dict incr figures buffers
            }
        }
    }
    dict set figures slvt_pct [expr {100.0 * [dict get $figures slvt_cells] / max(1, [dict get $figures cells])}]
    set core [$block getCoreArea]
    set core_area [expr {([$core xMax] - [$core xMin]) * ([$core yMax] - [$core yMin]) / $units / $units}]
    dict set figures core_area $core_area
    if {$core_area > 0} {
        set used [expr {[dict get $figures std_area] + [dict get $figures macro_area] + [dict get $figures tap_area]}]
        dict set figures utilization [expr {100.0 * $used / $core_area}]
    }
    return $figures
}

# Figures that a stage adds to its report
set flow::stage_figures {}

# Global placement, with its final density overflow and routing estimate kept for the stage report
set flow::placement_figures {}
proc flow::place_globally {args} {
    with_output_to_variable messages {global_placement {*}$args}
    puts -nonewline $messages
    if {[regexp {Final overflow: *([\d.]+)} $messages -> overflow]} {
        dict set flow::placement_figures overflow $overflow
    }
    set estimates [regexp -all -inline {Routing estimate: top 1% at ([\d.]+) of the target} $messages]
    if {[llength $estimates] > 0} {
        dict set flow::placement_figures routing_top_1pct [lindex $estimates end]
    }
}

# Stage report: area, utilization and timing with wires estimated from the placement, or from the global routes,
# or as extracted by the caller
proc flow::report_stage {stage {timing 1} {parasitics placement}} {
    set figures [dict merge [flow::area_figures] $flow::placement_figures $flow::stage_figures]
    if {$timing} {
        if {$parasitics ne "extracted"} {
            estimate_parasitics -$parasitics
        }
        dict set figures setup_wns [sta::worst_slack -max]
        dict set figures setup_tns [sta::total_negative_slack -max]
        dict set figures hold_wns [sta::worst_slack -min]
        foreach corner $flow::stage_corners {
            dict set figures setup_wns_$corner [sta::worst_slack -max -scene $corner]
            dict set figures hold_wns_$corner [sta::worst_slack -min -scene $corner]
            dict set figures hold_tns_$corner [sta::total_negative_slack -min -scene $corner]
        }
        set report [file join $flow::build reports $stage.timing.rpt]
        report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
            -fields {slew cap input_pins fanout} -digits 1 > $report
        report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
        report_tns > [file join $flow::build reports $stage.tns.rpt]
        report_check_types -max_slew -max_capacitance -max_fanout -violators \
            > [file join $flow::build reports $stage.drv.rpt]
        if {$parasitics eq "extracted"} {
            set figures [dict merge $figures [flow::report_output_budgets $stage [flow::output_budget_readings]]]
        }
    }
    set out [open [file join $flow::build reports $stage.figures] w]
    dict for {key value} $figures {
        puts $out "$key $value"
        puts [format "%-12s %s" $key $value]
    }
    close $out
    return $figures
}

# Output port budgets as sign-off reads them
# An output delay with a reference pin counts from that register's clock. For hold this timer takes the register's
# late arrival less the reconvergence credit, where sign-off takes its early arrival with no credit, and for setup
# this timer takes the early arrival plus the credit, where sign-off takes the late one. The offset is the first
# reference time less the second, so sign-off's slack is ours plus the offset for hold and less it for setup. Hold is
# read at FF and setup at SS.
set flow::port_checks {fast min slow max}

proc flow::output_budget_readings {} {
    set readings {}
    foreach port [all_outputs] {
        foreach {scene delay} $flow::port_checks {
            set ends [find_timing_paths -to $port -path_delay $delay -scenes $scene]
            if {[llength $ends] == 0} {
                continue
            }
            set end [lindex $ends 0]
            set target [$end target_clk_path]
            if {$target eq "NULL" || [get_property [$target pin] is_port]} {
                continue
            }
            set reference [$target pin]
            set clock [get_name [$end target_clk]]
            with_output_to_variable text {report_arrival -scene $scene -digits 3 $reference}
            set head "($clock ^) r "
            set at [string first $head $text]
            if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
                error "no arrival of $clock at [get_full_name $reference] in the $scene corner"
            }
            set here [sta::time_sta_ui [expr {[$end target_clk_delay] + [$end crpr]}]]
            set offset [expr {$here - ($delay eq "min" ? $early : $late)}]
            set slack [sta::time_sta_ui [$end slack]]
            set margin [sta::time_sta_ui [$end margin]]
            dict set readings [get_name $port] $delay [dict create port $port scene $scene clock $clock \
                reference $reference value [expr {$delay eq "min" ? -$margin : $margin}] offset $offset \
                slack $slack signoff [expr {$delay eq "min" ? $slack + $offset : $slack - $offset}]]
        }
    }
    return $readings
}

proc flow::report_output_budgets {stage readings} {
    set out [open [file join $flow::build reports $stage.ports] w]
    puts $out [format "%-16s %-5s %-6s %9s %9s %9s %9s  %s" port check corner delay slack offset signoff reference]
    set figures {}
    dict for {name checks} $readings {
        dict for {delay reading} $checks {
            set check [expr {$delay eq "min" ? "hold" : "setup"}]
            puts $out [format "%-16s %-5s %-6s %9.2f %9.2f %9.2f %9.2f  %s" $name $check [dict get $reading scene] \
                [dict get $reading value] [dict get $reading slack] [dict get $reading offset] \
                [dict get $reading signoff] [get_full_name [dict get $reading reference]]]
            foreach {key field} {"" slack _signoff signoff} {
                set figure port_${check}_wns_[dict get $reading scene]$key
                set value [dict get $reading $field]
                if {![dict exists $figures $figure] || $value < [dict get $figures $figure]} {
                    dict set figures $figure $value
                }
            }
        }
    }
    close $out
    return $figures
}

# Output delays moved by their offsets, so that repair meets sign-off's reading of the port budgets. A port driven
# from several registers takes the offset of its worst path, whose reconvergence credit may differ from the others'.
proc flow::align_output_budgets {readings} {
    dict for {name checks} $readings {
        dict for {delay reading} $checks {
            set_output_delay -$delay -clock [dict get $reading clock] -reference_pin [dict get $reading reference] \
                [expr {[dict get $reading value] + [dict get $reading offset]}] [dict get $reading port]
        }
    }
    puts "output delays of [dict size $readings] ports moved to sign-off's reference times"
}

# Floorplan sizes and pins
proc flow::snap {value step} {
    return [expr {round($value / $step) * $step}]
}

proc flow::snap_down {value step} {
    return [expr {floor($value / $step + 1e-9) * $step}]
}

# Partition die and rows from the synthesized area
# The core is core_height high and as wide as the utilization target needs once cells have grown by the scan swap
# and then by growth (repair, clock tree and hold buffers up to routing). The die is 0.024 um plus a whole number
# of 0.096 um wide, so that an M5 track lies exactly on the midpoint of the north edge for the clock pin, whether
# the top places the partition in R0 or in MY.
proc flow::partition_floorplan {die_width core_height margin utilization tap_share} {
    set die_height [expr {$core_height + 2 * $margin}]
    set core_right [expr {$margin + [flow::snap_down [expr {$die_width - 2 * $margin}] 0.054]}]
    set core_top [expr {$margin + $core_height}]
    initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
        -core_area [list $margin $margin $core_right $core_top]
    source [file join $flow::platform openRoad make_tracks.tcl]
    flow::set_layers

    # Expected utilization once the scan flops are in, before the tree and repair buffers
    set synthesized [flow::area_figures]
    set cell_area [expr {[dict get $synthesized std_area] + [flow::scan_swap_growth]}]
    set core_area [expr {($core_right - $margin) * $core_height}]
    set expected [expr {($cell_area + [dict get $synthesized macro_area]) / $core_area + $tap_share}]
    puts [format "%s: cells %.1f um2 with scan, macros %.1f um2, die %.3f x %.3f um, %.1f%% of the core before the\
        tree and repair (target %.1f%% after them)" $flow::level $cell_area [dict get $synthesized macro_area] \
        $die_width $die_height [expr {100 * $expected}] [expr {100 * $utilization}]]
    return [list $die_width $die_height $margin $margin $core_right $core_top]
}

# Database names of a master's instances, which keep the netlist's escapes for place_macro
proc flow::instances_of {master} {
    set names {}
    foreach cell [get_cells -filter "ref_name == $master"] {
        lappend names [[sta::sta_to_db_inst $cell] getName]
    }
    return [lsort -dictionary $names]
}

proc flow::master_size {name} {
    set master [[ord::get_db] findMaster $name]
    set units [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    return [list [expr {[$master getWidth] / $units}] [expr {[$master getHeight] / $units}]]
}

# Area that the flop swap will add: each DFFHQN becomes the SDFH of the same drive
proc flow::scan_swap_growth {} {
    set db [ord::get_db]
    set units [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    set growth 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [$master getName] -> drive flavour]} {
            set scan [$db findMaster SDFHx${drive}_ASAP7_75t_${flavour}]
            set growth [expr {$growth + ([$scan getWidth] - [$master getWidth]) * [$master getHeight] / $units / $units}]
        }
    }
    return $growth
}

# Ports of a bus or a scalar, in ascending bit order
proc flow::port_bits {pattern} {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {$name eq $pattern || [regexp "^[string map {[ \\[ ] \\]} $pattern]\\\[(\\d+)\\\]$" $name -> index]} {
            lappend bits [list [expr {[info exists index] ? $index : -1}] $name]
            unset -nocomplain index
        }
    }
    set names {}
    foreach bit [lsort -integer -index 0 $bits] {
        lappend names [lindex $bit 1]
    }
    if {[llength $names] == 0} {
        error "no port matches $pattern"
    }
    return $names
}

# Pins along the north or south edge, one every step microns from x_first towards x_last
proc flow::place_edge_pins {edge layer names x_first step} {
    set die [[ord::get_db_block] getDieArea]
    set units [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    set y [expr {$edge eq "north" ? [$die yMax] / $units : [$die yMin] / $units}]
    set x $x_first
    foreach name $names {
        place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
        set x [expr {$x + $step}]
    }
    return $x
}

# Clock tree figures
# An arrival is the midpoint of the early and late arrival of the clock's rising edge, as the port budgets count
# it. Macro clock pins are no registers of the tree and are reported on their own.
set flow::test_ports {scan_en test_mode}

proc flow::clock_arrivals {clock pins corner} {
    set arrivals {}
    set head "($clock ^) r "
    foreach pin $pins {
        with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
        set at [string first $head $text]
        if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
            dict set arrivals [get_full_name $pin] [expr {($early + $late) / 2}]
        }
    }
    return $arrivals
}

proc flow::macro_clock_pins {} {
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            dict set masters [[$inst getMaster] getName] 1
        }
    }
    set pins {}
    foreach master [dict keys $masters] {
        foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $master"]] {
            if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} {
                lappend pins $pin
            }
        }
    }
    return $pins
}

proc flow::tree_registers {clock} {
    set macros [lmap pin [flow::macro_clock_pins] {get_full_name $pin}]
    set pins {}
    foreach pin [all_registers -rise_clock $clock -clock_pins -edge_triggered] {
        if {[get_full_name $pin] ni $macros} {
            lappend pins $pin
        }
    }
    return $pins
}

# Registers that a timed input port reaches, or that drive an output port
proc flow::port_registers {clock} {
    set clock_pins {}
    foreach pin [flow::tree_registers $clock] {
        dict set clock_pins [get_full_name [get_property $pin instance]] $pin
    }
    set sources {}
    foreach each [all_clocks] {
        foreach source [get_property $each sources] {
            lappend sources [get_full_name $source]
        }
    }
    set inputs {}
    foreach port [all_inputs] {
        if {[get_name $port] ni [concat $flow::test_ports $sources]} {
            lappend inputs $port
        }
    }
    set found {}
    foreach pin [concat [get_fanout -from $inputs -endpoints_only] [get_fanin -to [all_outputs] -startpoints_only]] {
        if {[get_property $pin is_port]} {
            continue
        }
        set name [get_full_name [get_property $pin instance]]
        if {[dict exists $clock_pins $name]} {
            dict set found $name [dict get $clock_pins $name]
        }
    }
    return [dict values $found]
}

proc flow::arrival_range {arrivals} {
    set times [lsort -real [dict values $arrivals]]
    if {[llength $times] == 0} {
        return {0 0 0 0}
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    return [list [llength $times] [lindex $times 0] [lindex $times end] $mean]
}

# Clock report of a stage: every register, the port registers and the macro clock pins at each corner, with the
# largest clock pin slew; figures of the first clock go into the stage figures
proc flow::report_clock_tree {stage} {
    set out [open [file join $flow::build reports $stage.clock] w]
    set figures {}
    foreach clock [lmap clock [all_clocks] {get_name $clock}] {
        set registers [flow::tree_registers $clock]
        set port_pins [flow::port_registers $clock]
        set macro_pins [flow::macro_clock_pins]
        foreach corner $flow::stage_corners {
            set arrivals [flow::clock_arrivals $clock $registers $corner]
            lassign [flow::arrival_range $arrivals] count earliest latest mean
            set ports [flow::clock_arrivals $clock $port_pins $corner]
            lassign [flow::arrival_range $ports] port_count port_earliest port_latest
            set port_offset 0.0
            dict for {pin time} $ports {
                set port_offset [expr {max($port_offset, abs($time - $mean))}]
            }
            set slew 0.0
            foreach pin $registers {
                set slew [expr {max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
            }
            puts $out [format "%s %s registers %d arrival %.1f to %.1f mean %.1f slew %.1f" \
                $clock $corner $count $earliest $latest $mean $slew]
            puts $out [format "%s %s port registers %d arrival %.1f to %.1f largest offset from mean %.1f" \
                $clock $corner $port_count $port_earliest $port_latest $port_offset]
            dict for {pin time} [flow::clock_arrivals $clock $macro_pins $corner] {
                puts $out [format "%s %s macro %s arrival %.1f" $clock $corner $pin $time]
                lappend macro_times $time
            }
            if {![dict exists $figures clock]} {
                dict set figures latency_min_$corner $earliest
                dict set figures latency_max_$corner $latest
                dict set figures latency_mean_$corner $mean
                dict set figures port_latency_min_$corner $port_earliest
                dict set figures port_latency_max_$corner $port_latest
                dict set figures port_offset_$corner $port_offset
                dict set figures clock_slew_$corner $slew
                if {[info exists macro_times]} {
                    dict set figures macro_latency_min_$corner [tcl::mathfunc::min {*}$macro_times]
                    dict set figures macro_latency_max_$corner [tcl::mathfunc::max {*}$macro_times]
                }
            }
            unset -nocomplain macro_times
        }
        dict set figures clock $clock
    }
    close $out
    dict unset figures clock
    set flow::stage_figures [dict merge $flow::stage_figures $figures]
    return $figures
}

# Hold repair at every loaded corner
# The kit's delay cells are barred with the other small cells and are allowed for hold repair alone. Setup keeps
# its margin, so a hold miss that only setup slack could pay for stays a miss.
set flow::hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

proc flow::repair_hold {hold_margin setup_margin args} {
    unset_dont_use $flow::hold_cells
    repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin {*}$args {*}$flow::tool_hold_options
    set_dont_use $flow::dont_use
}

# Filler cells of every threshold flavour, since a row takes the implant of its neighbours. They carry only the
# rails, so they can go in after detailed routing.
set flow::fill_cells {}
foreach flavour $flow::threshold_flavours {
    lappend flow::fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}

# Hold buffers are the instances that hold repair names hold*
proc flow::hold_figures {} {
    set units [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    set count 0
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match hold* [$inst getName]]} {
            set master [$inst getMaster]
            incr count
            set area [expr {$area + [$master getWidth] * [$master getHeight] / $units / $units}]
        }
    }
    set cells [dict get [flow::area_figures] std_area]
    return [dict create hold_buffers $count hold_area $area hold_pct [expr {100.0 * $area / max(1e-9, $cells)}]]
}

# Failing endpoints of a stage by corner and check, grouped by endpoint with bit indices folded, with their count
# and worst slack
proc flow::report_violations {stage} {
    set out [open [file join $flow::build reports $stage.violations] w]
    foreach corner $flow::stage_corners {
        foreach {check delay} {setup max hold min} {
            with_output_to_variable text {
                report_checks -path_delay $delay -scenes $corner -group_path_count 100000 -format end -slack_max 0
            }
            set groups {}
            set count 0
            foreach line [split $text \n] {
                if {![regexp {^(\S+)(?: \(.*\))?\s+[-\d.]+\s+[-\d.]+\s+([-\d.]+) \(VIOLATED\)} $line -> endpoint slack]} {
                    continue
                }
                incr count
                regsub -all {\[\d+\]} $endpoint {[*]} group
                if {![dict exists $groups $group]} {
                    dict set groups $group [list 0 0.0]
                }
                lassign [dict get $groups $group] members worst
                dict set groups $group [list [incr members] [expr {min($worst, $slack)}]]
            }
            puts $out "$corner $check: $count failing endpoints"
            foreach {group figures} [lsort -stride 2 -real -index {1 1} $groups] {
                puts $out [format "    %-70s %5d %8.1f" $group {*}$figures]
            }
        }
    }
    close $out
}
