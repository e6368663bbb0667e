# Edge diodes, global route on the signal layers, repair on the routes, and antenna repair

source flow/load.tcl

# A level may set the router's own repair options, in one script of its settings
if {[info exists ::env(REPAIR_HOOK)]} { source $::env(REPAIR_HOOK) }

# A diode beside every gate that an input port drives. The parent's check sees no gate behind the
# pin, so its wire up to the pin is judged only here, and it can be far longer than ours.
set diode_master [[ord::get_db] findMaster $::env(DIODE_CELL)]
set diodes 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || [$bterm getNet] eq "NULL"} continue
    foreach iterm [[$bterm getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set gate [$iterm getInst]
        set diode [odb::dbInst_create $block $diode_master "edge_diode_$diodes"]
        set box [$gate getBBox]
        $diode setLocation [$box xMin] [$box yMin]
        $diode setPlacementStatus PLACED
        [$diode findITerm $::env(DIODE_PIN)] connect [$bterm getNet]
        incr diodes
    }
}
puts "edge diodes: $diodes"

# The same at the hardened blocks named, whose views carry no gate or driver behind a pin: a
# diode just outside each input pin, and one beside every gate that an output pin drives
if {[info exists ::env(DIODE_BLOCKS)]} {
    set block_diodes 0
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $::env(DIODE_BLOCKS)} continue
        set outline [$inst getBBox]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
            if {[$iterm isInputSignal]} {
                set pin [$iterm getBBox]
                set x [$pin xMin]
                set y [expr {[$pin yMin] - [$outline yMin] < [$outline yMax] - [$pin yMax] ? [$outline yMin] - $row_height : [$outline yMax]}]
                set places [list [list $x $y]]
            } elseif {[$iterm isOutputSignal]} {
                set places {}
                foreach load [$net getITerms] {
                    if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} continue
                    set box [[$load getInst] getBBox]
                    lappend places [list [$box xMin] [$box yMin]]
                }
            } else {
                continue
            }
            foreach place $places {
                set diode [odb::dbInst_create $block $diode_master "block_diode_$block_diodes"]
                $diode setLocation {*}$place
                $diode setPlacementStatus PLACED
                [$diode findITerm $::env(DIODE_PIN)] connect $net
                incr block_diodes
            }
        }
    }
    puts "block diodes: $block_diodes"
}
global_connect
detailed_placement
check_placement -verbose

# Capacity kept back per layer, more on the crowded lower layers
foreach {layer share} $::env(ROUTING_ADJUSTMENT) { set_global_routing_layer_adjustment $layer $share }
global_route -congestion_report_file $::env(REPORTS)/global_route.congestion.rpt -verbose

# Repair on the routes' parasitics, with the routes brought up to date after it
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
detailed_placement
global_route -end_incremental

repair_antennas $::env(DIODE_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
check_placement -verbose
check_antennas -report_file $::env(REPORTS)/global_route.antenna.rpt

estimate_parasitics -global_routing
report_stage global_route
save_stage
