# Static drop of each supply net, fed only at the taps of flow/power_taps.tcl, with the timer's
# default activity for the cells and each hardened block at the power of its own run

source flow/load.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# A block's timing view carries no power, so its instances get the figure given for their cell
foreach {cell milliwatts} $::env(BLOCK_POWER_MW) {
    foreach inst [instances_of $cell] {
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {$milliwatts / 1000.0}]
    }
}

set summary [open $::env(OUT) w]
set over {}
foreach net_name $::env(TAP_NETS) {
    set volts [expr {$net_name eq $::env(POWER_NET) ? $::env(SUPPLY_VOLTAGE) : 0}]
    set_pdnsim_net_voltage -net $net_name -voltage $volts
    sta::redirect_string_begin
    analyze_power_grid -net $net_name -vsrc [file rootname $::env(TAPS)]_$net_name.vsrc \
        -voltage_file $::env(REPORTS)/ir_drop_$net_name.csv
    set text [sta::redirect_string_end]
    puts $text
    if {![regexp -line {Worstcase IR drop:\s*(\S+)} $text -> drop]} { error "no drop of $net_name in the analysis" }
    set percent [expr {100.0 * $drop / $::env(SUPPLY_VOLTAGE)}]
    puts $summary [format "FIGURE ir_drop_%s_pct %.3f (%.2f mV of %s V, limit %s %%)" $net_name $percent [expr {$drop * 1000}] $::env(SUPPLY_VOLTAGE) $::env(IR_LIMIT)]
    if {$percent > $::env(IR_LIMIT)} { lappend over $net_name }
}
close $summary
puts [read [set channel [open $::env(OUT)]]][close $channel]
if {[llength $over]} {
    puts "FAIL: the drop on [join $over { and }] is over $::env(IR_LIMIT) %"
    exit 1
}
puts "PASS"
