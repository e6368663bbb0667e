# Floorplan and scan targets of a placed level, read from its DEF by OpenROAD
#
#   LEVEL=canceller DEF=... LEFS='...' SETTINGS='flow/common.mk flow/canceller.mk' openroad -exit checks/plan_check.tcl
#
# Prints one line per target and exits 1 if any is missed.

set level $::env(LEVEL)
foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc um {value} { expr {$value / double($::dbu)} }

proc verdict {name ok text} {
    if {$ok} {
        puts "PASS $name: $text"
    } else {
        puts "FAIL $name: $text"
        incr ::failures
    }
}

# Settings of the level, as make variables in its settings files
proc setting {name} {
    set text ""
    foreach file $::env(SETTINGS) {
        set channel [open $file]
        append text [read $channel]
        close $channel
    }
    if {![regexp "\[ \t\]$name=(\[^ \\\\\n\]+)" $text -> value]} { error "setting $name not found in $::env(SETTINGS)" }
    return [string trim $value "'"]
}

set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_right [um [$core xMax]]
set core_bottom [um [$core yMin]]
set core_top [um [$core yMax]]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
set die [$block getDieArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set site_width [um [[[lindex [$block getRows] 0] getSite] getWidth]]

# Instances by kind
set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst } else { lappend cells $inst }
}
if {![llength $cells]} { error "no standard cells in the DEF" }

proc box_of {inst} {
    set box [$inst getBBox]
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

# Centre of a macro's signal pins against the macro's own centre: the side its pins face
proc pin_side {inst} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} { continue }
        set found [$iterm getAvgXY]
        if {[lindex $found 0]} {
            lappend xs [um [lindex $found 1]]
            lappend ys [um [lindex $found 2]]
        }
    }
    if {![llength $ys]} { return none }
    set mean_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    lassign [box_of $inst] x0 y0 x1 y1
    expr {$mean_y < ($y0 + $y1) / 2.0 ? "south" : "north"}
}

# Utilization: cells and macros over the core
set cell_area 0.0
foreach inst $cells {
    lassign [box_of $inst] x0 y0 x1 y1
    set cell_area [expr {$cell_area + ($x1 - $x0) * ($y1 - $y0)}]
}
set macro_area 0.0
foreach inst $macros {
    lassign [box_of $inst] x0 y0 x1 y1
    set macro_area [expr {$macro_area + ($x1 - $x0) * ($y1 - $y0)}]
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]

# Keep-outs: no cell inside a macro's halo
set halo [lindex [setting MACRO_HALO] 0]
set intruders 0
foreach macro $macros {
    lassign [box_of $macro] mx0 my0 mx1 my1
    foreach inst $cells {
        lassign [box_of $inst] x0 y0 x1 y1
        if {$x1 > $mx0 - $halo && $x0 < $mx1 + $halo && $y1 > $my0 - $halo && $y0 < $my1 + $halo} { incr intruders }
    }
}
verdict keep_out [expr {$intruders == 0}] "$intruders cells within the ${halo} um halo of a macro"

# Pin sides: the edge each port lies on
proc port_edge {bterm} {
    set found [$bterm getFirstPinLocation]
    if {![lindex $found 0]} { return unplaced }
    set x [um [lindex $found 1]]
    set y [um [lindex $found 2]]
    set die [$::block getDieArea]
    set distances [list [expr {$y - [um [$die yMin]]}] south [expr {[um [$die yMax]] - $y}] north \
        [expr {$x - [um [$die xMin]]}] west [expr {[um [$die xMax]] - $x}] east]
    return [lindex [lsort -real -stride 2 -index 0 $distances] 1]
}

proc wanted_edge {level name} {
    if {$level eq "canceller"} { return south }
    if {[string match dc_* $name]} { return west }
    if {[string match dm_* $name]} { return east }
    return south
}

set misplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} { continue }
    set name [$bterm getName]
    if {[port_edge $bterm] ne [wanted_edge $level $name]} { lappend misplaced $name }
}
verdict pin_sides [expr {![llength $misplaced]}] "[llength $misplaced] ports off their edge [lrange $misplaced 0 4]"

# Clock root: on the south edge, near the middle, not under a macro
set clock_pin [$block findBTerm core_clk]
lassign [$clock_pin getFirstPinLocation] placed clock_x clock_y
set clock_x [um $clock_x]
set covered 0
foreach macro $macros {
    lassign [box_of $macro] x0 y0 x1 y1
    if {$clock_x > $x0 && $clock_x < $x1 && $y0 - $core_bottom < 50.0} { set covered 1 }
}
set off_middle [expr {abs($clock_x - $die_width / 2.0) / $die_width}]
verdict clock_root [expr {!$covered && $off_middle < 0.15}] \
    [format "core_clk at x = %.1f um, %.0f%% of the die width from the middle, %s" $clock_x [expr {100 * $off_middle}] \
        [expr {$covered ? "behind a macro" : "clear of the macros"}]]

# Macros: place and orientation by level
set macro_faults {}
if {$level eq "canceller"} {
    # The die is the outline the top sees: its width within one site of the aspect times its height
    set wanted [setting DIE_ASPECT]
    set off [expr {abs($die_width - $wanted * $die_height)}]
    verdict aspect [expr {$off <= $site_width}] \
        [format "die %.2f x %.2f um, %.4f : 1, %.2f um from %s : 1" $die_width $die_height [expr {$die_width / $die_height}] $off $wanted]
    set target [setting UTILIZATION]
    verdict utilization [expr {$utilization <= $target + 1.0 && $utilization >= $target - 8.0}] \
        [format "%.1f%% of the core, target %s%% once the tree and repairs are in" $utilization $target]
    foreach macro $macros {
        set name [[$macro getMaster] getName]
        lassign [box_of $macro] x0 y0 x1 y1
        if {[string match *256x48* $name]} {
            if {abs($y0 - $core_bottom) > 1.0 || [pin_side $macro] ne "north"} { lappend macro_faults "$name not in a south corner facing north" }
            if {abs($x0 - $core_left) > 1.0 && abs($x1 - $core_right) > 1.0} { lappend macro_faults "$name not in a corner" }
        } else {
            if {abs($y1 - $core_top) > 1.0 || [pin_side $macro] ne "south"} { lappend macro_faults "$name not on the north edge facing south" }
        }
    }
} else {
    set partitions {}
    set srams {}
    foreach macro $macros {
        if {[string match RM_IHPSG13_* [[$macro getMaster] getName]]} { lappend srams $macro } else { lappend partitions $macro }
    }
    verdict utilization [expr {$utilization < 95.0}] [format "%.1f%% of the core" $utilization]
    # Partitions: a row along the north edge in one orientation, channels of 40 um at most
    set orientations [lsort -unique [lmap macro $partitions { $macro getOrient }]]
    if {[llength $partitions] != 4} { lappend macro_faults "[llength $partitions] partitions, not 4" }
    if {[llength $orientations] != 1} { lappend macro_faults "partitions in orientations $orientations" }
    set lefts {}
    foreach macro $partitions {
        lassign [box_of $macro] x0 y0 x1 y1
        if {abs($y1 - $core_top) > $row_height} { lappend macro_faults "[$macro getName] not on the north edge" }
        lappend lefts [list $x0 $x1]
    }
    set lefts [lsort -real -index 0 $lefts]
    for {set index 1} {$index < [llength $lefts]} {incr index} {
        set channel [expr {[lindex $lefts $index 0] - [lindex $lefts [expr {$index - 1}] 1]}]
        if {$channel > 40.0} { lappend macro_faults [format "channel of %.1f um between partitions" $channel] }
    }
    # SRAMs: on the strip's south edge, pins facing north, history and coefficients west of the
    # frame buffer, which lies east of the middle
    foreach macro $srams {
        set name [[$macro getMaster] getName]
        lassign [box_of $macro] x0 y0 x1 y1
        if {abs($y0 - $core_bottom) > 1.0 || [pin_side $macro] ne "north"} { lappend macro_faults "[$macro getName] not on the south edge facing north" }
        if {[string match *_2P_* $name]} {
            if {$x0 < $die_width / 2.0} { lappend macro_faults "frame buffer not east of the middle" }
        } elseif {$x1 > $die_width / 2.0} {
            lappend macro_faults "[$macro getName] not west of the middle"
        }
    }
}
verdict macros [expr {![llength $macro_faults]}] "[llength $macros] macros, faults: [join $macro_faults {; }]"

# Routing layers of the flow's settings
set layers [setting SIGNAL_LAYERS]
verdict routing_layers [expr {[lindex [split $layers -] end] eq "Metal5"}] "signal layers $layers"

# Scan chains, traced from each scan_in port through the scan data pins to a scan_out port. Buffers
# that the flow put on a chain are passed through; a partition's chain passes the top whole.
proc is_scan_pin {iterm} {
    set pin [[$iterm getMTerm] getName]
    set master [[[$iterm getInst] getMaster] getName]
    expr {$pin eq "SCD" || ($pin eq "D" && [string match *dllrq* $master])
          || ([[[$iterm getInst] getMaster] isBlock] && [string match scan_in* $pin])}
}

# A buffer or an inverter that repair put on a chain; inverters come in pairs on a scan path
proc repeater_output {iterm} {
    set master [[[$iterm getInst] getMaster] getName]
    if {[[$iterm getMTerm] getName] ne "A"} { return {} }
    if {[string match sg13g2_buf_* $master]} { return [list [[[$iterm getInst] findITerm X] getNet] 0] }
    if {[string match sg13g2_inv_* $master]} { return [list [[[$iterm getInst] findITerm Y] getNet] 1] }
    return {}
}

# The next scan pin or output port behind a net, through repeaters with an even number of
# inversions: {pin ITERM}, {port NAME} or {}
proc next_on_chain {net} {
    set queue [list [list $net 0]]
    for {set index 0} {$index < [llength $queue] && $index < 256} {incr index} {
        lassign [lindex $queue $index] current inverted
        if {!$inverted} {
            foreach bterm [$current getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT"} { return [list port [$bterm getName]] }
            }
            foreach iterm [$current getITerms] {
                if {[is_scan_pin $iterm]} { return [list pin $iterm] }
            }
        }
        foreach iterm [$current getITerms] {
            set found [repeater_output $iterm]
            if {[llength $found]} { lappend queue [list [lindex $found 0] [expr {$inverted ^ [lindex $found 1]}]] }
        }
    }
    return {}
}

set lengths {}
set chain_faults {}
foreach bterm [$block getBTerms] {
    if {[string match scan_in* [$bterm getName]]} { lappend scan_ins [$bterm getName] }
}
foreach name [lsort -dictionary $scan_ins] {
    set net [[$block findBTerm $name] getNet]
    set flops 0
    while {1} {
        set found [next_on_chain $net]
        if {![llength $found]} { lappend chain_faults "$name stops at [$net getName]"; break }
        lassign $found kind what
        if {$kind eq "port"} { break }
        set inst [$what getInst]
        if {[[$inst getMaster] isBlock]} {
            set index [string range [[$what getMTerm] getName] 8 end-1]
            set net [[$inst findITerm "scan_out\[$index\]"] getNet]
            set flops [expr {$flops + $::env(PARTITION_CHAIN)}]
            continue
        }
        if {[[$what getMTerm] getName] eq "SCD"} { incr flops }
        set net [[$inst findITerm Q] getNet]
        if {$flops > 100000} { lappend chain_faults "$name loops"; break }
    }
    lappend lengths $flops
}
if {![llength $lengths]} { lappend chain_faults "no scan_in port" }
set longest [tcl::mathfunc::max {*}$lengths 0]
set shortest [tcl::mathfunc::min {*}$lengths $longest]
set balanced [expr {$longest > 0 && $shortest >= 0.9 * $longest}]
verdict chains [expr {![llength $chain_faults] && $balanced}] \
    "[llength $lengths] chains, lengths $lengths, shortest within [format %.1f [expr {$longest ? 100.0 * ($longest - $shortest) / $longest : 0}]]% of the longest [join $chain_faults {; }]"

puts "plan_check $level: $failures targets missed"
exit [expr {$failures ? 1 : 0}]
