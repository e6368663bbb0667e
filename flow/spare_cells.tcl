# Spare-cell clusters on a grid over the core, moved out to the pin edge where a grid point falls on a macro

source flow/load.tcl

set db [ord::get_db]
set core [$block getCoreArea]
set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]
set columns [expr {int(ceil([$core dx] / double($pitch)))}]
set rows [expr {int(ceil([$core dy] / double($pitch)))}]
set step_x [expr {[$core dx] / $columns}]
set step_y [expr {[$core dy] / $rows}]
lassign $::env(MACRO_HALO) halo_x halo_y
set halo_x [expr {round($halo_x * $dbu)}]
set halo_y [expr {round($halo_y * $dbu)}]

# Edge of a macro that holds its signal pins
proc pin_edge {inst} {
    set box [$inst getBBox]
    set low 0
    set high 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set pin [$iterm getBBox]
        if {[$pin yMin] - [$box yMin] < [$box yMax] - [$pin yMax]} { incr low } else { incr high }
    }
    expr {$low >= $high ? "south" : "north"}
}

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}

proc macro_at {x y} {
    foreach inst $::macros {
        set box [$inst getBBox]
        if {$x > [$box xMin] - $::halo_x && $x < [$box xMax] + $::halo_x && $y > [$box yMin] - $::halo_y && $y < [$box yMax] + $::halo_y} { return $inst }
    }
    return NULL
}

# Hardened partitions hold their own clusters, so no point goes over their row, channels included
set partitions {}
if {[info exists ::env(SPARE_SKIP_CELLS)]} {
    foreach inst $macros {
        if {[[$inst getMaster] getName] ni $::env(SPARE_SKIP_CELLS)} continue
        set box [$inst getBBox]
        if {![llength $partitions]} { set partitions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
        lassign $partitions x0 y0 x1 y1
        set partitions [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
}

# Grid points, each at the middle of its tile. One that lands on a macro goes just outside the
# macro's pin edge, where the logic that talks to it sits.
set points {}
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {round([$core xMin] + ($column + 0.5) * $step_x)}]
        set y [expr {round([$core yMin] + ($row + 0.5) * $step_y)}]
        if {[llength $partitions]} {
            lassign $partitions x0 y0 x1 y1
            if {$x > $x0 - $halo_x && $x < $x1 + $halo_x && $y > $y0 - $halo_y && $y < $y1 + $halo_y} continue
        }
        set macro [macro_at $x $y]
        if {$macro ne "NULL"} {
            set box [$macro getBBox]
            set y [expr {[pin_edge $macro] eq "south" ? [$box yMin] - $halo_y - $pitch / 20 : [$box yMax] + $halo_y + $pitch / 20}]
            if {$y < [$core yMin] || $y > [$core yMax] || [macro_at $x $y] ne "NULL"} {
                puts "grid point ($column, $row) lies on [$macro getName] and has no free pin edge"
                continue
            }
        }
        lappend points [list $x $y]
    }
}

# Tie cells of a cluster, and its cells in a row from the grid point
set low_master [$db findMaster $::env(TIE_LOW)]
set high_master [$db findMaster $::env(TIE_HIGH)]
set flop_master [$db findMaster $::env(SPARE_FLOP)]

proc tie_net {name master pin x y} {
    set tie [odb::dbInst_create $::block $master $name]
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    set net [odb::dbNet_create $::block "${name}_net"]
    [$tie findITerm $pin] connect $net
    set_dont_touch $name
    return $net
}

# Clock of the spare flops: the clock with the most registers, at its source port
set clock_net NULL
set most -1
foreach clock [all_clocks] {
    set count [llength [all_registers -clock [get_name $clock]]]
    if {$count > $most} {
        set most $count
        set clock_net [[$block findBTerm [get_name [lindex [get_property $clock sources] 0]]] getNet]
    }
}

# A level may clock each cluster's flops through a clock gate of their own, held shut by the
# cluster's tie-low, so that the spare flops take no clock power. A fix that takes one of them
# moves the gate's enable onto the cluster's tie-high, in metal.
set gate_master NULL
if {[info exists ::env(SPARE_CLOCK_GATE)]} {
    set gate_master [$db findMaster $::env(SPARE_CLOCK_GATE)]
    if {$gate_master eq "NULL"} { error "no spare clock gate $::env(SPARE_CLOCK_GATE)" }
}

set index 0
foreach point $points {
    lassign $point x y
    set prefix "$::env(SPARE_PREFIX)$index"
    set low [tie_net ${prefix}_tie_low $low_master $::env(TIE_LOW_PIN) $x $y]
    set high [tie_net ${prefix}_tie_high $high_master $::env(TIE_HIGH_PIN) $x $y]

    set flop_clock $clock_net
    set cells {}
    if {$gate_master ne "NULL"} {
        set gate [odb::dbInst_create $block $gate_master ${prefix}_clock_gate]
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED
        set flop_clock [odb::dbNet_create $block ${prefix}_clock]
        $flop_clock setSigType CLOCK
        foreach iterm [$gate getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
            if {[$mterm getIoType] eq "OUTPUT"} {
                $iterm connect $flop_clock
            } elseif {[$mterm getName] eq $::env(CLOCK_GATE_CLOCK_PIN)} {
                $iterm connect $clock_net
            } else {
                $iterm connect $low
            }
        }
        set_dont_touch ${prefix}_clock_gate
    }
    for {set flop 0} {$flop < $::env(SPARE_FLOPS)} {incr flop} { lappend cells [list ${prefix}_flop$flop $flop_master] }
    foreach gate $::env(SPARE_GATES) { lappend cells [list ${prefix}_[regsub {^[^_]*_} $gate {}] [$db findMaster $gate]] }
    set left $x
    foreach cell $cells {
        lassign $cell name master
        set inst [odb::dbInst_create $block $master $name]
        $inst setLocation $left $y
        $inst setPlacementStatus PLACED
        set left [expr {$left + [$master getWidth]}]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
            if {$master eq $flop_master && [$mterm getName] eq $::env(FLOP_CLOCK_PIN)} {
                $iterm connect $flop_clock
            } elseif {$master eq $flop_master && [$mterm getName] eq $::env(FLOP_RESET_PIN)} {
                $iterm connect $high
            } else {
                $iterm connect $low
            }
        }
        # The flops stay free, since the tree builder must reach their clock pins
        if {$master ne $flop_master} { set_dont_touch $name }
    }
    set_dont_touch [list [$low getName] [$high getName]]
    incr index
}
puts "spare clusters: $index on a grid of $columns x $rows tiles of [format %.1f [expr {$step_x / $dbu}]] x [format %.1f [expr {$step_y / $dbu}]] um"

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage spares
save_stage
