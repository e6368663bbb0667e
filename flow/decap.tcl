# Decap cells where the static drop is highest, before detailed routing, up to a share of the cell area

source flow/load.tcl

# Area of the cells with signal pins, which leaves out fill and decap already placed
proc logic_area {} {
    set area 0.0
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller]} continue
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($::dbu) / $::dbu}]
    }
    return $area
}

proc decap_area {} {
    set area 0.0
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[string match $::env(DECAP_CELLS) [$master getName]]} {
            set area [expr {$area + [$master getWidth] * [$master getHeight] / double($::dbu) / $::dbu}]
        }
    }
    return $area
}

# The requirement is a share of area, so each cell's weight is its own area in um2 and the target
# is that share of the logic's area.
set weights {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[string match $::env(DECAP_CELLS) [$master getName]]} {
            lappend weights [$master getName] [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
        }
    }
}
set target [expr {$::env(DECAP_SHARE) / 100.0 * [logic_area]}]

set_pdnsim_net_voltage -net $::env(POWER_NET) -voltage $::env(SUPPLY_VOLTAGE)
analyze_power_grid -net $::env(POWER_NET) -fed_at_ports
insert_decap -target_cap $target -cells $weights -net $::env(POWER_NET)
global_connect
check_placement -verbose

set share [expr {100.0 * [decap_area] / [logic_area]}]
puts [format "decap %.0f um2, %.2f %% of the cell area %.0f um2" [decap_area] $share [logic_area]]
if {$share < $::env(DECAP_MIN_SHARE)} { error [format "decap is %.2f %% of the cell area, under %s %%" $share $::env(DECAP_MIN_SHARE)] }

estimate_parasitics -placement
report_stage decap
save_stage
