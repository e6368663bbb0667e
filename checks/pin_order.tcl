# Pin order of a level, from its final DEF: port, edge, layer, x and y in um, along each edge

foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

set rows {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} { continue }
    set pins [$bterm getBPins]
    if {![llength $pins]} { error "port [$bterm getName] has no pin" }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set distances [list [expr {$y - [$die yMin] / double($dbu)}] south [expr {[$die yMax] / double($dbu) - $y}] north \
        [expr {$x - [$die xMin] / double($dbu)}] west [expr {[$die xMax] / double($dbu) - $x}] east]
    set edge [lindex [lsort -real -stride 2 -index 0 $distances] 1]
    set along [expr {$edge in {south north} ? $x : $y}]
    lappend rows [list $edge $along [$bterm getName] [[$box getTechLayer] getName] $x $y]
}

set out [open $::env(OUT) w]
puts $out "port,edge,layer,x_um,y_um"
foreach row [lsort -index 0 [lsort -real -index 1 $rows]] {
    lassign $row edge along name layer x y
    puts $out [format "%s,%s,%s,%.3f,%.3f" $name $edge $layer $x $y]
}
close $out
puts "pin order: [llength $rows] ports written to $::env(OUT)"
