# Worst setup or hold slack of a final layout by path class, in one mode at one corner, on its
# extracted parasitics and propagated clocks. Prints one line a class: FIGURE class, slack, start
# and end of its worst path. A class that matches no path prints "none"; a class list that names
# an unknown level fails.
#
# Environment: DESIGN, the level's views and IN, SPEF, SDC, CORE_PERIOD, CHECK (max for setup,
# min for hold), OUT (CSV written)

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

set check $::env(CHECK)
set srams [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*"]
set blocks [get_cells -quiet -filter "ref_name == canceller"]

# Classes: name, then the arguments of find_timing_paths that select them
set classes {}
foreach sram $srams {
    set name [get_full_name $sram]
    lappend classes [list "SRAM read $name" [list -from $sram]]
    lappend classes [list "SRAM input $name" [list -to $sram]]
}
switch $::env(DESIGN) {
    canceller {
        lappend classes [list "MAC lanes" [list -to [get_cells u_mac.*]]]
        lappend classes [list "notch" [list -to [get_cells u_notch.*]]]
        lappend classes [list "LMS" [list -to [get_cells u_lms.*]]]
        lappend classes [list "sequencer" [list -to [get_cells u_sequencer.*]]]
        lappend classes [list "input ports" [list -from [all_inputs]]]
        lappend classes [list "output ports" [list -to [all_outputs]]]
    }
    channelizer {
        set fft [get_cells -quiet u_fft.*]
        set frame [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_2P_*"]
        lappend classes [list "FFT into the frame buffer" [list -from $fft -to $frame]]
        lappend classes [list "FFT flops" [list -to $fft]]
        lappend classes [list "PFB" [list -to [get_cells u_pfb.*]]]
        lappend classes [list "lanes into the partitions" [list -to $blocks]]
        lappend classes [list "lanes out of the partitions" [list -from $blocks]]
        lappend classes [list "merger" [list -to [get_cells u_merger.*]]]
        lappend classes [list "dealer" [list -to [get_cells u_bin_dealer.*]]]
        lappend classes [list "scan_in ports" [list -from [get_ports scan_in*]]]
        lappend classes [list "dm_ready" [list -from [get_ports dm_ready]]]
        lappend classes [list "other input ports" [list -from [delete_from_list [all_inputs] [get_ports {scan_in* dm_ready}]]]]
        lappend classes [list "output ports" [list -to [all_outputs]]]
    }
    default { puts "FAIL: no path classes for level $::env(DESIGN)"; exit 1 }
}
lappend classes [list "all" {}]

set out [open $::env(OUT) w]
puts $out "class,slack_ns,start,end"
foreach class $classes {
    lassign $class name selection
    # a class whose start or end objects are empty matches nothing
    set empty 0
    foreach {option objects} $selection { if {[llength $objects] == 0} { set empty 1 } }
    if {$empty} {
        puts "FIGURE $name: none"
        puts $out "\"$name\",,,"
        continue
    }
    set paths [find_timing_paths -path_delay $check -group_path_count 1 -endpoint_path_count 1 {*}$selection]
    set worst ""
    foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
    }
    if {$worst eq ""} {
        puts "FIGURE $name: none"
        puts $out "\"$name\",,,"
        continue
    }
    lassign $worst slack start end
    puts [format "FIGURE %s: %+.3f ns from %s to %s" $name $slack $start $end]
    puts $out [format "\"%s\",%.3f,%s,%s" $name $slack $start $end]
}
close $out
