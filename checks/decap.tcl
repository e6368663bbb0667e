# Decap area as a share of the cell area in the final layout

source checks/load_final.tcl

set cells 0.0
set decap 0.0
set count 0
foreach inst [$block getInsts] {
    if {[string match $::env(DECAP_CELLS) [[$inst getMaster] getName]]} {
        set decap [expr {$decap + [area_of $inst]}]
        incr count
    } elseif {[is_logic $inst]} {
        set cells [expr {$cells + [area_of $inst]}]
    }
}
if {$cells == 0} { fail "no cells in $::env(IN)" }
set share [expr {100.0 * $decap / $cells}]
puts [format "decap cells %d, %.0f um2, cells %.0f um2" $count $decap $cells]
puts [format "FIGURE decap_share_pct %.2f (at least %s)" $share $::env(DECAP_MIN_SHARE)]
if {$share < $::env(DECAP_MIN_SHARE)} { fail [format "decap is %.2f %% of the cell area" $share] }
puts "PASS"
