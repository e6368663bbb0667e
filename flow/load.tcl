# Libraries, design and constraints of one level, read by every layout stage

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) { read_lef $lef }

# Timing views. With several corners the first takes CELL_LIB and MACRO_LIBS, and each other one
# the variables named after it (CELL_LIB_FAST and MACRO_LIBS_FAST for the corner fast).
if {[info exists ::env(CORNERS)] && [llength $::env(CORNERS)] > 1} {
    define_corners {*}$::env(CORNERS)
    foreach corner $::env(CORNERS) {
        set suffix [expr {$corner eq [lindex $::env(CORNERS) 0] ? "" : "_[string toupper $corner]"}]
        read_liberty -corner $corner $::env(CELL_LIB$suffix)
        foreach lib $::env(MACRO_LIBS$suffix) { read_liberty -corner $corner $lib }
    }
} else {
    read_liberty $::env(CELL_LIB)
    foreach lib $::env(MACRO_LIBS) { read_liberty $lib }
}

if {[file extension $::env(IN)] eq ".v"} {
    read_verilog $::env(IN)
    link_design $::env(DESIGN)
} else {
    read_db $::env(IN)
}
# Other modes of a level, timed and repaired beside the main one once the clock tree is built. Naming
# the main mode drops what was read into it, so its constraints are read again.
proc read_other_modes {} {
    if {![info exists ::env(OTHER_MODES)]} return
    set_mode $::env(MAIN_MODE)
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
    # A mode's scenes come first, since its port budgets count from the tree's arrival in them
    foreach {mode sdc} $::env(OTHER_MODES) {
        set_mode $mode
        foreach corner $::env(CORNERS) {
            set suffix [expr {$corner eq [lindex $::env(CORNERS) 0] ? "" : "_[string toupper $corner]"}]
            define_scene ${mode}_$corner -mode $mode -liberty [list $::env(CELL_LIB$suffix) {*}$::env(MACRO_LIBS$suffix)]
        }
        read_sdc $sdc
        set_propagated_clock [all_clocks]
    }
    set_mode $::env(MAIN_MODE)
}

# A level whose stages behind the clock tree time it as built gets propagated clocks there, and the
# port budgets that count from the tree's arrival
if {[info exists ::env(TREE_BUILT)]} { set ::clock_tree_built 1 }
read_sdc $::env(SDC)
if {[info exists ::env(TREE_BUILT)]} {
    set_propagated_clock [all_clocks]
    read_other_modes
}
source $::env(RC_FILE)
# Wire estimates foretell the extraction from its own rules, so that repairs before routing see the
# parasitics that the final timing will
set_extraction_rules_file -flow $::env(EXTRACTION_RULES)

set block [ord::get_db_block]
if {[llength [$block getTrackGrids]]} { set_routing_layers -signal $::env(SIGNAL_LAYERS) }
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
file mkdir $::env(REPORTS)

# Checkpoint of a stage: the database, and a DEF for the open tools
proc save_stage {} {
    write_db $::env(OUT)
    write_def [file rootname $::env(OUT)].def
}

# Instances of a library cell, found by master name
proc instances_of {master_name} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
    }
    return $found
}

proc on_grid {value pitch} { expr {round($value / $pitch) * $pitch} }

proc size_of {inst} {
    set master [$inst getMaster]
    list [expr {[$master getWidth] / double($::dbu)}] [expr {[$master getHeight] / double($::dbu)}]
}

# Port names in the order of the patterns, bits of a bus in index order
proc ports_of {patterns} {
    set names {}
    foreach pattern $patterns {
        lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] { get_name $port }]]
    }
    return $names
}

# Pins spread evenly along a stretch of one edge of the die
proc place_pin_row {names edge from to} {
    set step [expr {($to - $from) / [llength $names]}]
    set die [$::block getDieArea]
    set index 0
    foreach name $names {
        set along [expr {$from + ($index + 0.5) * $step}]
        switch $edge {
            south { set layer $::env(PIN_LAYER_VERTICAL); set place [list [on_grid $along $::env(TRACK_X_PITCH)] 0] }
            north { set layer $::env(PIN_LAYER_VERTICAL); set place [list [on_grid $along $::env(TRACK_X_PITCH)] [expr {[$die yMax] / double($::dbu)}]] }
            west  { set layer $::env(PIN_LAYER_HORIZONTAL); set place [list 0 [on_grid $along $::env(TRACK_Y_PITCH)]] }
            east  { set layer $::env(PIN_LAYER_HORIZONTAL); set place [list [expr {[$die xMax] / double($::dbu)}] [on_grid $along $::env(TRACK_Y_PITCH)]] }
        }
        place_pin -pin_name $name -layer $layer -location $place -force_to_die_boundary
        incr index
    }
}

# Every port must have a place
proc check_pins_placed {} {
    foreach bterm [$::block getBTerms] {
        set pins [$bterm getBPins]
        if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] eq "NONE"} { error "port [$bterm getName] has no place in the plan" }
    }
}

# Timing, area and placement figures of a stage
proc report_stage {stage} {
    set reports $::env(REPORTS)
    report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} > $reports/$stage.setup.rpt
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/$stage.hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$stage.drv.rpt
    set summary [open $reports/$stage.summary.txt w]
    puts $summary "worst setup slack [format %.3f [sta::worst_slack -max]] ns"
    puts $summary "total negative setup slack [format %.3f [sta::total_negative_slack -max]] ns"
    puts $summary "worst hold slack [format %.3f [sta::worst_slack -min]] ns"
    set scenes [lmap scene [sta::scenes] { $scene name }]
    if {[llength $scenes] > 1} {
        foreach scene $scenes {
            puts $summary [format "scene %s setup %.3f ns hold %.3f ns" $scene \
                [sta::worst_slack -max -corner $scene] [sta::worst_slack -min -corner $scene]]
        }
    }
    set cells 0
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / double($::dbu) / $::dbu}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {![$master isFiller]} {
            incr cells
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set core [$::block getCoreArea]
    set core_area [expr {[$core dx] * double([$core dy]) / $::dbu / $::dbu}]
    puts $summary "standard cells $cells, [format %.0f $cell_area] um2"
    puts $summary "macros [format %.0f $macro_area] um2"
    puts $summary "core [format %.1f [expr {[$core dx] / double($::dbu)}]] x [format %.1f [expr {[$core dy] / double($::dbu)}]] um"
    puts $summary "utilization [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]] %"
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        puts $summary [format "macro %s %s at (%.2f %.2f) %s" [$inst getName] [[$inst getMaster] getName] \
            [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}] [$inst getOrient]]
    }
    close $summary
    puts [read [set channel [open $reports/$stage.summary.txt]]][close $channel]
}
