# Local cell density, routing congestion and static drop of a placed or routed level, for comparing
# placements. Bins of BIN um; a bin's density is its cells' area over its row area outside macros.

source flow/load.tcl
if {[info exists ::env(TREE_BUILT)]} { set_propagated_clock [all_clocks] }

set bin [expr {round($::env(BIN) * $dbu)}]
set core [$block getCoreArea]
set columns [expr {int(ceil([$core dx] / double($bin)))}]
set lines [expr {int(ceil([$core dy] / double($bin)))}]
array set cell_area {}
array set free_area {}

# Row area of each bin
foreach row [$block getRows] {
    set box [$row getBBox]
    for {set x [$box xMin]} {$x < [$box xMax]} {set x [expr {$x + $bin - ($x - [$core xMin]) % $bin}]} {
        set column [expr {($x - [$core xMin]) / $bin}]
        set line [expr {([$box yMin] - [$core yMin]) / $bin}]
        set end [expr {min([$box xMax], [$core xMin] + ($column + 1) * $bin)}]
        set key $column,$line
        if {![info exists free_area($key)]} { set free_area($key) 0.0 }
        set free_area($key) [expr {$free_area($key) + ($end - $x) * double([$box dy])}]
    }
}

# Cell area by bin at each cell's centre, fill and macros left out
set east_share 0.0
set total 0.0
set east_edge [expr {[$core xMax] - [$core dx] / 5}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match *decap* [$master getName]] || [string match *fill* [$master getName]]} continue
    set box [$inst getBBox]
    set area [expr {[$box dx] * double([$box dy])}]
    set column [expr {(([$box xMin] + [$box xMax]) / 2 - [$core xMin]) / $bin}]
    set line [expr {(([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / $bin}]
    set key $column,$line
    if {![info exists cell_area($key)]} { set cell_area($key) 0.0 }
    set cell_area($key) [expr {$cell_area($key) + $area}]
    set total [expr {$total + $area}]
    if {[$box xMin] >= $east_edge} { set east_share [expr {$east_share + $area}] }
}

set densities {}
foreach key [array names free_area] {
    if {$free_area($key) < 0.25 * $bin * double($bin)} continue
    set used [expr {[info exists cell_area($key)] ? $cell_area($key) : 0.0}]
    lappend densities [expr {$used / $free_area($key)}]
}
set densities [lsort -real $densities]
set count [llength $densities]
set used_bins [llength [lsearch -all -real -inline -not $densities 0.0]]
puts [format "FIGURE bin_density_max %.3f" [lindex $densities end]]
puts [format "FIGURE bin_density_p95 %.3f" [lindex $densities [expr {int(0.95 * $count)}]]]
puts [format "FIGURE bin_density_mean %.3f" [expr {[tcl::mathop::+ {*}$densities] / $count}]]
puts [format "FIGURE bins_empty_pct %.1f" [expr {100.0 * ($count - $used_bins) / $count}]]
puts [format "FIGURE cell_area_east_fifth_pct %.1f" [expr {100.0 * $east_share / $total}]]

# Congestion of the global routes, where the stage has them
if {[info exists ::env(CONGESTION_REPORT)] && [file exists $::env(CONGESTION_REPORT)]} {
    puts "congestion report: $::env(CONGESTION_REPORT)"
}

# Timing on the stage's estimates
estimate_parasitics {*}$::env(PARASITICS)
puts [format "FIGURE setup_slack_ns %.3f" [sta::worst_slack -max]]
puts [format "FIGURE hold_slack_ns %.3f" [sta::worst_slack -min]]

# Static drop with the timer's default activity, fed over the supply pins
foreach net_name {VDD VSS} {
    set_pdnsim_net_voltage -net $net_name -voltage [expr {$net_name eq "VDD" ? $::env(SUPPLY_VOLTAGE) : 0}]
    sta::redirect_string_begin
    analyze_power_grid -net $net_name -voltage_file $::env(REPORTS)/spread_ir_$net_name.csv
    set text [sta::redirect_string_end]
    if {![regexp -line {Worstcase IR drop:\s*(\S+)} $text -> drop]} { error "no drop of $net_name in:\n$text" }
    puts [format "FIGURE ir_drop_%s_mv %.3f" $net_name [expr {$drop * 1000}]]
    if {[regexp -line {Worstcase voltage:\s*(\S+)} $text]} {}
}
