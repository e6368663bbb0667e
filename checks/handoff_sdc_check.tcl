# A hand-off SDC against the original constraints: read alone on the final layout, it must give every
# port the slack that the original gives as sign-off reads it, and hold the same constraints otherwise

source checks/load_final.tcl
read_spef $::env(SPEF)
source checks/port_timing.tcl

set channel [open $::env(SDC)]
set text [read $channel]
close $channel
foreach word {source at_mean_arrival mean_clock_arrival ::env} {
    if {[string first $word $text] >= 0} { fail "$::env(SDC) still uses $word" }
}

read_sdc $::env(SDC)
write_port_timing $::env(OUT)

set tolerance 0.001
set faults [compare_port_timing $::env(REFERENCE) $::env(OUT) $tolerance]
set ports [llength [get_ports *]]
set pins [llength [all_registers -data_pins]]
if {[llength $faults]} {
    foreach fault [lrange $faults 0 19] { puts "  $fault" }
    fail "$::env(SDC): [llength $faults] differences from the original ($ports ports, $pins register pins, tolerance $tolerance ns)"
}
set added [expr {[llength [lindex [split_constraints $::env(OUT).sdc] 1]] - [llength [lindex [split_constraints $::env(REFERENCE).sdc] 1]]}]
puts "PASS $::env(SDC): $ports ports and $pins register pins within $tolerance ns of the original, other constraints equal, $added port bounds added"
