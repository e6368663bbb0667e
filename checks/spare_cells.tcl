# Distance from every flop of the design to the nearest spare-cell cluster

source checks/load_final.tcl

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# Clusters by name, each at the middle of its cells. Every flop is a scan flop, so flops are the
# cells with a scan data pin.
set members [dict create]
set flops {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp "^$::env(SPARE_PREFIX)(\\d+)_" $name -> cluster]} {
        dict lappend members $cluster [centre $inst]
    } elseif {[$inst findITerm $::env(SCAN_DATA_PIN)] ne "NULL"} {
        lappend flops $inst
    }
}
if {![dict size $members]} { fail "no spare-cell cluster named $::env(SPARE_PREFIX)N_ in $::env(IN)" }
if {![llength $flops]} { fail "no flop in $::env(IN)" }
set clusters {}
dict for {cluster points} $members {
    set x 0.0
    set y 0.0
    foreach point $points { set x [expr {$x + [lindex $point 0]}]; set y [expr {$y + [lindex $point 1]}] }
    lappend clusters [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

set worst 0.0
set far {}
foreach flop $flops {
    lassign [centre $flop] x y
    set nearest Inf
    foreach cluster $clusters {
        lassign $cluster cx cy
        set nearest [expr {min($nearest, hypot($x - $cx, $y - $cy))}]
    }
    if {$nearest > $worst} { set worst $nearest; set worst_flop [$flop getName] }
    if {$nearest > $::env(SPARE_DISTANCE)} { lappend far [$flop getName] }
}
puts "[llength $clusters] clusters, [llength $flops] flops"
puts [format "FIGURE spare_distance_um %.1f (at most %s, at %s)" $worst $::env(SPARE_DISTANCE) $worst_flop]
if {[llength $far]} { fail "[llength $far] flops lie further than $::env(SPARE_DISTANCE) um from a cluster, such as [lrange $far 0 4]" }
puts "PASS"
