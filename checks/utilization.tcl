# Cells and macros over the core area of the final layout, against the floorplan's target

source checks/load_final.tcl

set cells 0.0
set macros 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set macros [expr {$macros + [area_of $inst]}]
    } elseif {[is_logic $inst]} {
        set cells [expr {$cells + [area_of $inst]}]
    }
}
set core [$block getCoreArea]
set utilization [expr {100.0 * ($cells + $macros) / ([$core dx] * double([$core dy]) / $dbu / $dbu)}]
puts [format "cells %.0f um2, macros %.0f um2" $cells $macros]
puts [format "FIGURE utilization_pct %.1f (target %s, within %s)" $utilization $::env(UTILIZATION) $::env(UTILIZATION_TOLERANCE)]
if {abs($utilization - $::env(UTILIZATION)) > $::env(UTILIZATION_TOLERANCE)} {
    fail [format "utilization %.1f %% is more than %s points from %s %%" $utilization $::env(UTILIZATION_TOLERANCE) $::env(UTILIZATION)]
}
puts "PASS"
