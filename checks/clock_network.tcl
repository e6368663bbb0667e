# Cells and sinks of every clock network of a layout, with the capacitance that each clock net drives

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
read_liberty $::env(CELL_LIB)
foreach lib $::env(MACRO_LIBS) { read_liberty $lib }
read_def $::env(IN)
read_spef $::env(SPEF)
set block [ord::get_db_block]

# Wire and pin capacitance of a net in pF, the larger of rise and fall
proc net_loads {name} {
    sta::redirect_string_begin
    report_net -digits 6 $name
    set text [sta::redirect_string_end]
    if {![regexp -line {^ Wire capacitance: (?:[-\d.e]+-)?([-\d.e]+)$} $text -> wire]} { error "no wire capacitance of $name in:\n$text" }
    set sinks 0.0
    set tree 0.0
    foreach {-> pin cell cap} [regexp -all -inline -line {^ (\S+) input \((\S+)\) (?:[-\d.e]+-)?([-\d.e]+) } $text] {
        if {[regexp $::tree_cells $cell]} { set tree [expr {$tree + $cap}] } else { set sinks [expr {$sinks + $cap}] }
    }
    list $wire $sinks $tree
}

# Cells that pass a clock on, and the clock pin of a gate
set tree_cells {^sg13g2_(buf_|inv_|dlygate|slgcp_|lgcp_|mux2_)}
set out [open $::env(OUT) w]
puts $out "kind\tinstance\tcell\tclock\tdepth\tgated\tnet\twire_pf\tsink_pin_pf\ttree_pin_pf"

set queue {}
foreach {clock port} $::env(CLOCK_PORTS) {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} { error "no clock port $port" }
    lappend queue [list [$bterm getNet] $clock 0 0 port $port]
}
set seen [dict create]
set drivers 0
while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net clock depth gated kind driver
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1

    lassign [net_loads [$net getName]] wire sinks tree
    puts $out [join [list $kind $driver [expr {$kind eq "port" ? "-" : [[[$block findInst $driver] getMaster] getName]}] \
        $clock $depth $gated [$net getName] $wire $sinks $tree] \t]
    incr drivers

    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set cell [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {![regexp $tree_cells $cell]} {
            puts $out [join [list sink [$inst getName] $cell $clock [expr {$depth + 1}] $gated [$net getName] 0 0 0] \t]
            continue
        }
        if {[regexp {gcp_} $cell] && $pin ne "CLK"} continue
        set next_kind [expr {[regexp {gcp_} $cell] ? "gate" : ([regexp {dlygate} $cell] ? "delay" : "buffer")}]
        if {[regexp "^${clock}_delay_\\d+\$" [$inst getName]]} { set next_kind root_delay }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend queue [list [$output getNet] $clock [expr {$depth + 1}] [expr {$gated || $next_kind eq "gate"}] $next_kind [$inst getName]]
            }
        }
    }
}
close $out
puts "FIGURE clock_network_drivers $drivers"
