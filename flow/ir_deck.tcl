# The supply grid of each net as a SPICE deck, with the cell and block powers of the drop check
# (flow/ir_drop.tcl), for checks/ir_parts.py to split the drop by layer

source flow/load.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

foreach {cell milliwatts} $::env(BLOCK_POWER_MW) {
    foreach inst [instances_of $cell] {
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {$milliwatts / 1000.0}]
    }
}

foreach net_name $::env(TAP_NETS) {
    set volts [expr {$net_name eq $::env(POWER_NET) ? $::env(SUPPLY_VOLTAGE) : 0}]
    set_pdnsim_net_voltage -net $net_name -voltage $volts
    set sources [file rootname $::env(TAPS)]_$net_name.vsrc
    analyze_power_grid -net $net_name -vsrc $sources
    write_pg_spice -net $net_name -vsrc $sources $::env(DECK_DIR)/$net_name.sp
}
