# Metal-only change of a released routed layout with its spare cells

source flow/load.tcl

set max_fanout $::env(ECO_MAX_FANOUT)
set touched {}
set loads_before [dict create]

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "no instance $name in $::env(IN)" }
    return $inst
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { error "no net $name in $::env(IN)" }
    return $net
}

proc net_of {inst_name pin_name} {
    set net [[[find_inst $inst_name] findITerm $pin_name] getNet]
    if {$net eq "NULL"} { error "$inst_name/$pin_name is on no net" }
    return $net
}

proc new_net {name} {
    if {[$::block findNet $name] ne "NULL"} { error "net $name is already in $::env(IN)" }
    set net [odb::dbNet_create $::block $name]
    lappend ::touched $net
    return $net
}

# A pin moved to another net; the nets on both sides are routed again. Spare cells and their tie
# nets are dont_touch, which is lifted for the move and set again after it.
proc reconnect {inst_name pin_name net} {
    set inst [find_inst $inst_name]
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} { error "$inst_name has no pin $pin_name" }
    set old [$iterm getNet]
    foreach touched [list $old $net] {
        if {$touched ne "NULL" && ![dict exists $::loads_before $touched]} { dict set ::loads_before $touched [loads $touched] }
    }
    set held [lmap object [list $inst $old $net] { expr {$object ne "NULL" && [$object isDoNotTouch] ? $object : [continue]} }]
    foreach object $held { $object setDoNotTouch 0 }
    if {$old ne "NULL"} {
        $iterm disconnect
        lappend ::touched $old
    }
    $iterm connect $net
    foreach object $held { $object setDoNotTouch 1 }
    lappend ::touched $net
    puts "eco: $inst_name/$pin_name [expr {$old eq "NULL" ? "-" : [$old getName]}] -> [$net getName]"
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc distance {first second} {
    lassign [centre $first] x0 y0
    lassign [centre $second] x1 y1
    expr {hypot($x1 - $x0, $y1 - $y0)}
}

proc loads {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] { if {![$iterm isOutputSignal]} { incr count } }
    return $count
}

proc matches {name patterns} {
    foreach pattern $patterns { if {[string match $pattern $name]} { return 1 } }
    return 0
}

# Source of a net behind buffers and inverters, with the number of inversions on the way
proc source_of {net} {
    set inversions 0
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$net getBTerms]]} { return [list [$net getName] $inversions] }
        set driver NULL
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq "NULL"} { return [list [$net getName] $inversions] }
        set master [[$driver getInst] getMaster]
        set inputs [lmap iterm [[$driver getInst] getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {[llength $inputs] != 1 || ![matches [$master getName] $::env(ECO_THROUGH)]} { return [list [$net getName] $inversions] }
        if {[matches [$master getName] $::env(ECO_INVERTERS)]} { incr inversions }
        set net [[lindex $inputs 0] getNet]
    }
    error "no source behind [$net getName]"
}

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
        set driver NULL
        foreach pin [$net getITerms] { if {[$pin isOutputSignal]} { set driver $pin } }
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set source [$inst findITerm $::env(CLOCK_GATE_CLOCK_PIN)]
        if {$source eq "NULL"} {
            foreach pin [$inst getITerms] { if {[$pin isInputSignal]} { set source $pin; break } }
        }
        set net [$source getNet]
    }
    error "no clock port behind [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc is_scan_flop {inst} { expr {[[$inst getMaster] getName] in $::env(SCAN_FLOPS)} }

# A used spare flop takes the reset of a reference flop: the net of the nearest flop whose reset
# comes from the same source with the same sense, and that has room for one more load
proc reset_like {flop_name reference_name} {
    set flop [find_inst $flop_name]
    set pin $::env(FLOP_RESET_PIN)
    set wanted [source_of [net_of $reference_name $pin]]
    set best NULL
    set nearest Inf
    foreach inst [$::block getInsts] {
        if {$inst eq $flop || ![is_scan_flop $inst] || [string match $::env(SPARE_PREFIX)* [$inst getName]]} continue
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL" || [loads $net] >= $::max_fanout} continue
        if {[distance $inst $flop] >= $nearest || [source_of $net] ne $wanted} continue
        set nearest [distance $inst $flop]
        set best $net
    }
    if {$best eq "NULL"} { error "no reset net like that of $reference_name has room for $flop_name" }
    reconnect $flop_name $pin $best
}

# A used spare flop joins the nearest chain between two flops of one clock, taking its scan
# input from the first and giving its output to the second, and its enable from the second
proc stitch {flop_name} {
    set flop [find_inst $flop_name]
    set data $::env(SCAN_DATA_PIN)
    set enable $::env(SCAN_ENABLE_PIN)
    set clock [clock_root [$flop findITerm $::env(FLOP_CLOCK_PIN)]]
    set best {}
    set cost Inf
    foreach inst [$::block getInsts] {
        if {$inst eq $flop || ![is_scan_flop $inst]} continue
        set output [[$inst findITerm $::env(FLOP_OUTPUT_PIN)] getNet]
        if {$output eq "NULL" || [loads $output] >= $::max_fanout} continue
        foreach iterm [$output getITerms] {
            if {[[$iterm getMTerm] getName] ne $data} continue
            set next [$iterm getInst]
            if {$next eq $flop || ![is_scan_flop $next]} continue
            set added [expr {[distance $inst $flop] + [distance $flop $next] - [distance $inst $next]}]
            if {$added >= $cost} continue
            set shift [[$next findITerm $enable] getNet]
            if {[loads $shift] >= $::max_fanout} continue
            if {[clock_root [$inst findITerm $::env(FLOP_CLOCK_PIN)]] ne $clock} continue
            if {[clock_root [$next findITerm $::env(FLOP_CLOCK_PIN)]] ne $clock} continue
            set cost $added
            set best [list $inst $next $output $shift]
        }
    }
    if {![llength $best]} { error "no chain link near $flop_name" }
    lassign $best before after output shift
    reconnect $flop_name $data $output
    reconnect $flop_name $enable $shift
    set link [[$flop findITerm $::env(FLOP_OUTPUT_PIN)] getNet]
    if {$link eq "NULL"} {
        set link [new_net ${flop_name}_scan]
        reconnect $flop_name $::env(FLOP_OUTPUT_PIN) $link
    }
    reconnect [$after getName] $data $link
    puts [format "eco: %s stitched between %s and %s, %.1f um more scan wire" $flop_name [$before getName] [$after getName] $cost]
}

# Edits inside one incremental session of the global router, so that only touched nets get
# new guides
global_route -start_incremental

# Every cell keeps its master and its place, which is checked once the routes are done
set cells_before [lsort [lmap inst [$block getInsts] { list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] }]]

source $::env(ECO_CHANGES)
foreach {flop reference} $::env(ECO_FLOPS) {
    stitch $flop
    reset_like $flop $reference
}

set touched [lsort -unique $touched]
foreach net $touched {
    set before [expr {[dict exists $loads_before $net] ? [dict get $loads_before $net] : 0}]
    if {[loads $net] > $max_fanout && [loads $net] > $before} { error "[$net getName] drives [loads $net] loads, more than $max_fanout" }
    set drivers [llength [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]]
    if {$drivers + [llength [$net getBTerms]] == 0} { error "[$net getName] has no driver" }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: [llength $touched] nets touched: [lmap net $touched { $net getName }]"

global_route -end_incremental

# Antennas are cured with jumpers alone, since a metal-only change can add no diode
repair_antennas -jumper_only

detailed_route \
    -output_drc $::env(REPORTS)/eco_route.drc.rpt \
    -bottom_routing_layer [lindex [split $::env(SIGNAL_LAYERS) -] 0] \
    -top_routing_layer [lindex [split $::env(SIGNAL_LAYERS) -] 1]

detailed_route -check_only -output_drc $::env(REPORTS)/eco.check.rpt
set violations [llength [regexp -all -inline -line {^violation type} [read [set channel [open $::env(REPORTS)/eco.check.rpt]]]]]
close $channel
set antennas [check_antennas -report_file $::env(REPORTS)/eco.antenna.rpt]
puts "router violations: $violations, antenna violations: $antennas"

set cells_after [lsort [lmap inst [$block getInsts] { list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] }]]
if {$cells_after ne $cells_before} { error "routing added, removed or moved cells: [llength $cells_before] before, [llength $cells_after] after" }

save_stage
write_verilog -remove_cells [lmap master [get_lib_cells $::env(FILL_CELLS)] { get_name $master }] [file rootname $::env(OUT)].v
if {$violations || $antennas} { error "the changed layout has $violations router and $antennas antenna violations" }
