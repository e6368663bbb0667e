# Worst setup and hold slack of the paths through each pin that the 1.1 change wired

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
read_liberty $::env(CELL_LIB)
foreach lib $::env(MACRO_LIBS) { read_liberty $lib }
read_def $::env(IN)
read_spef $::env(SPEF)

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set table [open $::env(OUT) w]
puts $table "pin,mode,corner,setup_ns,setup_endpoint,hold_ns,hold_endpoint"
foreach name $::env(ECO_PATH_PINS) {
    set pin [get_pins $name]
    if {![llength $pin]} { error "no pin $name in $::env(IN)" }
    set row [list $name $::env(MODE) $::env(CORNER)]
    foreach delay {max min} {
        set ends [find_timing_paths -through $pin -path_delay $delay -group_path_count 1]
        if {![llength $ends]} {
            lappend row - -
            continue
        }
        set end [lindex $ends 0]
        lappend row [format %.3f [get_property $end slack]] [get_full_name [get_property $end endpoint]]
    }
    puts $table [join $row ,]
    puts [join $row ,]
}
close $table
