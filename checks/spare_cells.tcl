# Distance from every flop of the design to the nearest whole spare-cell cluster

source checks/load_final.tcl

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# A spare flop is told from a used one by its connections: its data, scan data and scan enable
# are all on tie cells. Clusters are grouped by name, and one counts only while every flop in it
# is tied, since a cluster that gave up a flop no longer holds the cells that a fix may need.
# Every other flop, used spares included, must lie near a whole cluster.
proc tied {iterm} {
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { return 0 }
    foreach pin [[$iterm getNet] getITerms] {
        if {![$pin isOutputSignal]} continue
        foreach pattern $::env(TIE_CELLS) { if {[string match $pattern [[[$pin getInst] getMaster] getName]]} { return 1 } }
    }
    return 0
}

proc is_tied_flop {inst} {
    foreach pin [list D $::env(SCAN_DATA_PIN) $::env(SCAN_ENABLE_PIN)] {
        if {![tied [$inst findITerm $pin]]} { return 0 }
    }
    return 1
}

set members [dict create]
set flops {}
set used {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set is_flop [expr {[$inst findITerm $::env(SCAN_DATA_PIN)] ne "NULL"}]
    if {[regexp "^$::env(SPARE_PREFIX)(\\d+)_" $name -> cluster]} {
        dict lappend members $cluster [centre $inst]
        if {$is_flop && ![is_tied_flop $inst]} {
            dict set used $cluster 1
            lappend flops $inst
        }
    } elseif {$is_flop} {
        lappend flops $inst
    }
}
if {![dict size $members]} { fail "no spare-cell cluster named $::env(SPARE_PREFIX)N_ in $::env(IN)" }
if {![llength $flops]} { fail "no flop in $::env(IN)" }
set clusters {}
dict for {cluster points} $members {
    if {[dict exists $used $cluster]} continue
    set x 0.0
    set y 0.0
    foreach point $points { set x [expr {$x + [lindex $point 0]}]; set y [expr {$y + [lindex $point 1]}] }
    lappend clusters [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}
if {![llength $clusters]} { fail "every spare-cell cluster in $::env(IN) has given up a flop" }
puts "clusters that gave up a flop: [lsort -integer [dict keys $used]]"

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
puts "[llength $clusters] whole clusters of [dict size $members], [llength $flops] flops"
puts [format "FIGURE spare_distance_um %.1f (at most %s, at %s)" $worst $::env(SPARE_DISTANCE) $worst_flop]
if {[llength $far]} { fail "[llength $far] flops lie further than $::env(SPARE_DISTANCE) um from a whole cluster, such as [lrange $far 0 4]" }
puts "PASS"
