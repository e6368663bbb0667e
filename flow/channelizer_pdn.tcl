# Bridges between the strip's grid and the partitions' supply pins, sourced by flow/pdn.tcl
#
# The strip's TopMetal1 straps stop at the halo under the partition row, and the partitions' own
# TopMetal1 pins start inside them, so the horizontal TopMetal2 straps alone would join the two only
# in the channels. Each partition pin therefore gets a short upright TopMetal2 bridge down to the
# strip strap of its net next to it, with vias at both ends. The TopMetal2 strap that would cross
# the bridges goes.

set partition_bottom {}
foreach inst [instances_of $::env(PDN_BRIDGE_CELL)] {
    lappend partition_bottom [[$inst getBBox] yMin]
}
set edge [tcl::mathfunc::min {*}$partition_bottom]
set um [expr {double($dbu)}]
set bridge_low [expr {$edge - round(15.0 * $um)}]
set strap_top [expr {$edge - round(6.0 * $um)}]
set tm1 [$tech findLayer TopMetal1]
set tm2 [$tech findLayer TopMetal2]
set via [$block findVia $::env(PDN_BRIDGE_VIA)]
if {$via eq "NULL"} { error "no via $::env(PDN_BRIDGE_VIA) in the grid" }
set via_box [$via getBBox]
set via_half_height [expr {([$via_box yMax] - [$via_box yMin]) / 2}]

set bridges 0
set unbridged {}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]

    # The TopMetal2 strap across the bridges' band goes, with its vias
    set removed {}
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [$wire getTechLayer] ne $tm2} continue
            if {[$wire yMax] > $bridge_low - round(2.0 * $um) && [$wire yMin] < $edge + round(20.0 * $um)} {
                lappend removed [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
                odb::dbSBox_destroy $wire
            }
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            set kept {}
            set dropped 0
            foreach box [$bpin getBoxes] {
                set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                if {[$box getTechLayer] eq $tm2 && $shape in $removed} { incr dropped; continue }
                lappend kept [list [$box getTechLayer] {*}$shape]
            }
            if {!$dropped} continue
            set status [$bpin getPlacementStatus]
            odb::dbBPin_destroy $bpin
            set bpin [odb::dbBPin_create $bterm]
            foreach shape $kept { odb::dbBox_create $bpin {*}$shape }
            $bpin setPlacementStatus $status
        }
    }
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia]} continue
            set cut [$wire getTechVia]
            if {$cut eq "NULL"} { set cut [$wire getBlockVia] }
            if {[$cut getTopLayer] ne $tm2} continue
            foreach box $removed {
                lassign $box x0 y0 x1 y1
                if {[$wire xMin] >= $x0 && [$wire xMax] <= $x1 && [$wire yMin] >= $y0 && [$wire yMax] <= $y1} { odb::dbSBox_destroy $wire; break }
            }
        }
    }

    # Strip straps that end under the partition row, taken up to 6 um below it
    set straps {}
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [$wire getTechLayer] ne $tm1} continue
            if {[$wire yMax] < $bridge_low || [$wire yMax] >= $edge} continue
            set box [list [$wire xMin] [$wire yMin] [$wire xMax] $strap_top]
            set type [$wire getWireShapeType]
            odb::dbSBox_destroy $wire
            odb::dbSBox_create $swire $tm1 {*}$box $type
            lappend straps $box
        }
    }

    # A bridge from each partition pin to the strip strap nearest to it
    set bridge_wire [odb::dbSWire_create $net ROUTED]
    foreach inst [instances_of $::env(PDN_BRIDGE_CELL)] {
        set pins [$inst findITerm $net_name]
        foreach shape [$pins getGeometries] {
            lassign $shape layer pin
            if {$layer ne $tm1} continue
            set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
            set nearest {}
            foreach strap $straps {
                lassign $strap x0 y0 x1 y1
                set distance [expr {abs(($x0 + $x1) / 2 - $pin_x)}]
                if {![llength $nearest] || $distance < [lindex $nearest 0]} { set nearest [list $distance {*}$strap] }
            }
            if {![llength $nearest] || [lindex $nearest 0] > round($::env(PDN_BRIDGE_REACH) * $um)} {
                dict incr unbridged "[$inst getName] $net_name"
                continue
            }
            lassign $nearest - x0 y0 x1 y1
            set top [expr {[$pin yMin] + 2 * $via_half_height + round(1.0 * $um)}]
            odb::dbSBox_create $bridge_wire $tm2 [expr {min($x0, [$pin xMin])}] $bridge_low [expr {max($x1, [$pin xMax])}] $top STRIPE
            odb::dbSBox_create $bridge_wire $via [expr {($x0 + $x1) / 2}] [expr {($bridge_low + $strap_top) / 2}] STRIPE
            odb::dbSBox_create $bridge_wire $via $pin_x [expr {[$pin yMin] + $via_half_height + round(0.5 * $um)}] STRIPE
            incr bridges
        }
    }
}
puts "supply bridges to the partition pins: $bridges"

# A partition pin without a bridge feeds the strip only through its neighbours, so a grade that
# asks for every pin stops here
dict for {pin count} $unbridged {
    puts "no strip strap within $::env(PDN_BRIDGE_REACH) um of $count $pin pins"
}
if {[dict size $unbridged] && [info exists ::env(PDN_BRIDGE_EVERY_PIN)] && $::env(PDN_BRIDGE_EVERY_PIN)} {
    error "supply pins of the partitions without a bridge to the strip"
}
