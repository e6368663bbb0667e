# Faster delay cells before the SRAM clock pins whose read paths are short of setup slack on the
# extracted routes, swapped in place on the routed layout (130 MHz grade, release 1.3)
#
# The delay cell of flow/clock_share.tcl keeps each macro's clock from coming far ahead of its
# capture flops, for the skew. Where a port's read-data flops sit behind gates that part high in
# the tree, the macro comes later than some of them and the read path pays. Such a port's delay
# cell becomes CLOCK_SHARE_SWAP_CELL (same pins, a smaller footprint, so it stays in place), and
# the two nets at its pins are routed again. Sourced by flow/route_repair.tcl after the repair.
# Settings: CLOCK_SHARE_CELLS, CLOCK_SHARE_DELAY_CELL, CLOCK_SHARE_SWAP_CELL, CLOCK_SHARE_SWAP_BELOW
# (slack in ns).

proc swap_driver {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
    return NULL
}

proc swap_pin {iterm} {
    get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc swap_read_slack {inst port} {
    set pins {}
    foreach dout [$inst getITerms] {
        if {[string match "${port}_DOUT*" [[$dout getMTerm] getName]] && [$dout getNet] ne "NULL"} { lappend pins [swap_pin $dout] }
    }
    set paths [find_timing_paths -from $pins -path_delay max -group_path_count 1]
    if {![llength $paths]} { error "clock swap: no read path from [$inst getName] port $port" }
    get_property [lindex $paths 0] slack
}

set swap_master [[ord::get_db] findMaster $::env(CLOCK_SHARE_SWAP_CELL)]
if {$swap_master eq "NULL"} { error "clock swap: no cell $::env(CLOCK_SHARE_SWAP_CELL)" }

global_route -start_incremental

set swapped {}
foreach inst [$block getInsts] {
    if {![string match $::env(CLOCK_SHARE_CELLS) [[$inst getMaster] getName]]} continue
    foreach clock [$inst getITerms] {
        set clock_name [[$clock getMTerm] getName]
        if {![string match {?_CLK} $clock_name] || [$clock getNet] eq "NULL"} continue
        set driver [swap_driver [$clock getNet]]
        if {$driver eq "NULL"} continue
        set delay [$driver getInst]
        if {[[$delay getMaster] getName] ne $::env(CLOCK_SHARE_DELAY_CELL)} continue
        set slack [swap_read_slack $inst [string index $clock_name 0]]
        if {$slack >= $::env(CLOCK_SHARE_SWAP_BELOW)} {
            puts [format "clock swap: %s %s keeps %s, read slack %.3f ns" [$inst getName] $clock_name [$delay getName] $slack]
            continue
        }
        if {![replace_cell [$delay getName] $::env(CLOCK_SHARE_SWAP_CELL)]} { error "clock swap: [$delay getName] not replaced" }
        foreach iterm [$delay getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
        lappend swapped [$delay getName]
        puts [format "clock swap: %s %s, %s now %s, read slack was %.3f ns" [$inst getName] $clock_name [$delay getName] $::env(CLOCK_SHARE_SWAP_CELL) $slack]
    }
}

global_route -end_incremental
check_placement -verbose

if {[llength $swapped]} {
    detailed_route \
        -output_drc $::env(REPORTS)/clock_swap_route.drc.rpt \
        -bottom_routing_layer [lindex [split $::env(SIGNAL_LAYERS) -] 0] \
        -top_routing_layer [lindex [split $::env(SIGNAL_LAYERS) -] 1]
    extract_parasitics -for_timing -ext_model_file $::env(EXTRACTION_RULES)
}
puts "clock swap: [llength $swapped] delay cells swapped: $swapped"
