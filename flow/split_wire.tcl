# A buffer halfway along the routed wire into each named load pin, with the two halves routed
# again, on the routed layout after the repair. Sourced by flow/route_repair.tcl as ROUTED_ECO.
#
# For long wires on the thin metals the final timing and sign-off read the slew at the far end
# about twice as high as the routed repair's own timing does on the same extraction, so the
# repair leaves a slew miss that it cannot see. Each pattern of SPLIT_WIRE_PINS names one load pin
# (instance pattern/pin) and must match exactly one; SPLIT_WIRE_CELL is the buffer.

proc split_wire_driver {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
    error "split wire: net [$net getName] has no driving cell pin"
}

proc split_wire_load {pattern} {
    set slash [string last / $pattern]
    set inst_pattern [string range $pattern 0 [expr {$slash - 1}]]
    set pin_name [string range $pattern [expr {$slash + 1}] end]
    set found {}
    foreach inst [$::block getInsts] {
        if {[string match $inst_pattern [$inst getName]]} {
            set iterm [$inst findITerm $pin_name]
            if {$iterm ne "NULL"} { lappend found $iterm }
        }
    }
    if {[llength $found] != 1} { error "split wire: $pattern matches [llength $found] pins, not one" }
    lindex $found 0
}

if {[[ord::get_db] findMaster $::env(SPLIT_WIRE_CELL)] eq "NULL"} { error "split wire: no cell $::env(SPLIT_WIRE_CELL)" }

global_route -start_incremental
set split {}
set placed_before [dict create]
foreach inst [$block getInsts] { dict set placed_before [$inst getName] [$inst getLocation] }
foreach pattern $::env(SPLIT_WIRE_PINS) {
    set load [split_wire_load $pattern]
    set net [$load getNet]
    if {$net eq "NULL"} { error "split wire: $pattern is not connected" }
    set driver [split_wire_driver $net]
    lassign [$driver getAvgXY] ok dx dy
    lassign [$load getAvgXY] ok lx ly
    set x [expr {($dx + $lx) / 2.0 / $dbu}]
    set y [expr {($dy + $ly) / 2.0 / $dbu}]
    set load_name "[[$load getInst] getName]/[[$load getMTerm] getName]"
    set old_net [$net getName]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    set buffer [insert_buffer -buffer_cell $::env(SPLIT_WIRE_CELL) -load_pins [get_pins $load_name] \
        -location [list $x $y] -buffer_name split_wire -net_name split_wire]
    set new_net [$load getNet]
    puts [format "split wire: %s on %s, %.0f um from its driver %s, buffer %s at (%.1f, %.1f) um, new net %s" \
        $load_name $old_net [expr {(abs($dx - $lx) + abs($dy - $ly)) / double($dbu)}] \
        [[$driver getInst] getName] [get_name $buffer] $x $y [$new_net getName]]
    lappend split $load_name
}
detailed_placement
# Cells that the legalizer moved to make room lose the wires of their nets, which are routed again
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed_before $name] || [dict get $placed_before $name] eq [$inst getLocation]} continue
    lappend moved $name
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
}
puts "split wire: [llength $moved] cells moved by the legalizer: $moved"
global_route -end_incremental
check_placement -verbose

if {[llength $split]} {
    detailed_route \
        -output_drc $::env(REPORTS)/split_wire_route.drc.rpt \
        -bottom_routing_layer [lindex [split $::env(SIGNAL_LAYERS) -] 0] \
        -top_routing_layer [lindex [split $::env(SIGNAL_LAYERS) -] 1]
    extract_parasitics -for_timing -ext_model_file $::env(EXTRACTION_RULES)
}
puts "split wire: [llength $split] wires split: $split"
