# Flat timing of the top with its partitions as netlists, at one corner and in one mode

proc fail {message} {
    puts "FAIL: $message"
    exit 1
}

foreach lib [concat $::env(CELL_LIB) $::env(MACRO_LIBS)] { read_liberty $lib }
foreach netlist $::env(NETLISTS) { read_verilog $netlist }
link_design $::env(DESIGN)

set partitions [get_cells -filter "ref_name == $::env(PARTITION)" *]
if {![llength $partitions]} { fail "$::env(DESIGN) has no instance of $::env(PARTITION)" }

# Parasitics of the top, then of each partition below its instance
read_spef $::env(TOP_SPEF)
foreach partition $partitions { read_spef -path [get_full_name $partition] $::env(PARTITION_SPEF) }

# Every driver with a load must carry parasitics. Spare cells drive nothing, and the placed top's
# clock nets have no estimate.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set bare {}
foreach line [split $annotation "\n"] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    if {[llength [get_pins -quiet $name]]} {
        set net [get_nets -quiet -of_objects [get_pins $name]]
    } elseif {[llength [get_ports -quiet $name]]} {
        set net [get_nets -quiet $name]
    } else {
        fail "cannot find driver $name of the parasitic annotation report"
    }
    if {![llength $net]} continue
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads]} { lappend bare $name }
}
puts "[llength $bare] loaded drivers without parasitics[expr {[llength $bare] ? ", such as [lrange $bare 0 4]" : ""}]"
if {$::env(TOP_TREE) && [llength $bare]} { fail "[llength $bare] loaded drivers have no parasitics" }

# Clocks are ideal until the top's tree is built. An unbuffered clock net of the placed top would
# give a latency of 10 ns, and OpenSTA cannot propagate the partitions' trees alone.
set ::clock_tree_built $::env(TOP_TREE)
read_sdc $::env(SDC)
if {$::env(TOP_TREE)} { set_propagated_clock [all_clocks] }

set label "$::env(MODE)_$::env(CORNER)"
set reports $::env(REPORTS)
report_checks -path_delay max -group_path_count 20 -fields {slew cap input_pins} -digits 3 > $reports/$label.setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew cap input_pins} -digits 3 > $reports/$label.hold.rpt

set misses {}
foreach {check side} {setup max hold min} {
    set wns [worst_slack -$side]
    set tns [total_negative_slack -$side]
    puts [format "FIGURE flat_%s_%s_wns_ns %.3f" $label $check $wns]
    puts [format "FIGURE flat_%s_%s_tns_ns %.3f" $label $check $tns]
    if {$wns < 0} { lappend misses [format "%s WNS %.3f ns, TNS %.3f ns" $check $wns $tns] }
}

# Hold at the scan data pins alone, the paths that carry a pattern in shift. The flops' hold
# checks on D are not tied to the scan enable in Liberty, so shift also times them.
set scan_hold ""
foreach pin [get_pins -hierarchical */$::env(SCAN_DATA_PIN)] {
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack] && ($scan_hold eq "" || $slack < $scan_hold)} { set scan_hold $slack; set scan_pin [get_full_name $pin] }
}
if {$scan_hold eq ""} { fail "no scan data pin $::env(SCAN_DATA_PIN) has a hold slack" }
puts [format "FIGURE flat_%s_scan_data_hold_wns_ns %.3f at %s" $label $scan_hold $scan_pin]

# Paths across each group of partition ports, for the budget split between a partition and
# the top's route
if {[info exists ::env(PORT_GROUPS)]} {
    foreach {group patterns} $::env(PORT_GROUPS) {
        set pins {}
        foreach partition $partitions {
            foreach pattern $patterns { lappend pins {*}[get_pins -quiet [get_full_name $partition]/$pattern] }
        }
        if {![llength $pins]} { fail "no partition pin matches the port group $group ($patterns)" }
        foreach {check side} {setup max hold min} {
            set paths [find_timing_paths -path_delay $side -through $pins -group_path_count 1]
            if {![llength $paths]} { fail "no $check path runs through the port group $group" }
            set path [lindex $paths 0]
            puts [format "FIGURE flat_%s_port_%s_%s_ns %.3f from %s to %s" $label $group $check [get_property $path slack] \
                [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
    }
}

# Clock insertion from the core clock port to every flop and SRAM clock pin, and its skew
if {$::env(CLOCK_FIGURES) && !$::env(TOP_TREE)} {
    puts "clock insertion and skew are not measured: the top has no clock tree"
} elseif {$::env(CLOCK_FIGURES)} {
    set clock [get_clocks $::env(CLOCK)]
    set sinks [all_registers -clock $clock -edge_triggered -clock_pins]
    foreach cell [get_cells -hierarchical *] {
        if {[get_property $cell is_hierarchical] || !([get_property $cell is_macro] || [get_property $cell is_memory])} continue
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {[sta::is_clock $pin]} { lappend sinks $pin }
        }
    }

    # Latest or earliest arrival of the clock's rising edge at a pin, in ns
    proc arrival {pin side} {
        set found ""
        set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp "^\\S+ \\S+ \\S+ $::env(CLOCK) \\^ \\(clock (prop|ideal)\\)" [$path tag]]} continue
            set time [expr {[$path arrival] * 1e9}]
            set found [expr {$found eq "" ? $time : [tcl::mathfunc::$side $found $time]}]
        }
        $paths finish
        return $found
    }

    # Each sink by partition, or the top
    proc owner {pin} {
        set name [get_full_name $pin]
        foreach partition $::partitions {
            if {[string first "[get_full_name $partition]/" $name] == 0} { return [get_full_name $partition] }
        }
        return top
    }

    # Insertion counts the late derate. Skew is the spread of the arrivals themselves, so the
    # derates are taken off for it.
    set insertion 0.0
    set counts {}
    set latest {}
    # Spare flops behind a clock gate that their tie cells hold shut get no clock at all, so they
    # drop out of insertion and skew; any other sink that the clock misses fails
    set shut 0
    set clocked {}
    foreach pin $sinks {
        if {[arrival $pin max] eq "" && [string match $::env(SHUT_CLOCK_SINKS) [get_full_name $pin]]} { incr shut; continue }
        lappend clocked $pin
    }
    if {$shut} { puts "$shut spare flops with their clock held shut" }
    set sinks $clocked
    foreach pin $sinks {
        set time [arrival $pin max]
        if {$time eq ""} { fail "$::env(CLOCK) does not reach [get_full_name $pin]" }
        set part [owner $pin]
        dict incr counts $part
        if {![dict exists $latest $part] || $time > [dict get $latest $part]} { dict set latest $part $time }
        if {$time > $insertion} { set insertion $time; set deepest [get_full_name $pin] }
    }
    puts "[llength $sinks] sinks: [join [lmap {part count} $counts { list $part $count }] {, }]"
    puts [format "FIGURE flat_clock_insertion_ns %.3f at %s (limit %s)" $insertion $deepest $::env(INSERTION_LIMIT)]
    if {$insertion > $::env(INSERTION_LIMIT)} { lappend misses [format "insertion %.3f ns is over %s ns" $insertion $::env(INSERTION_LIMIT)] }

    # Inside a partition: from the earliest cell on its clock port's net to its latest sink
    set partition_insertion 0.0
    foreach partition $partitions {
        set name [get_full_name $partition]
        set entry ""
        foreach pin [get_pins -of_objects [get_nets $name/$::env(PARTITION_CLOCK_PIN)] -filter "direction == input"] {
            if {[get_property $pin is_hierarchical]} continue
            set time [arrival $pin max]
            if {$time ne "" && ($entry eq "" || $time < $entry)} { set entry $time }
        }
        if {$entry eq ""} { fail "the clock reaches no cell on the clock port of $name" }
        set inside [expr {[dict get $latest $name] - $entry}]
        puts [format "%s: clock at its port %.3f ns, latest sink %.3f ns, inside %.3f ns" $name $entry [dict get $latest $name] $inside]
        set partition_insertion [expr {max($partition_insertion, $inside)}]
    }
    puts [format "FIGURE flat_partition_insertion_ns %.3f (limit %s)" $partition_insertion $::env(PARTITION_INSERTION_LIMIT)]
    if {$partition_insertion > $::env(PARTITION_INSERTION_LIMIT)} {
        lappend misses [format "insertion inside a partition %.3f ns is over %s ns" $partition_insertion $::env(PARTITION_INSERTION_LIMIT)]
    }

    set_timing_derate -early 1.0
    set_timing_derate -late 1.0
    worst_slack -max
    worst_slack -min
    set early ""
    set late ""
    foreach pin $sinks {
        foreach side {min max} {
            set time [arrival $pin $side]
            if {$time eq ""} { fail "no $side arrival of $::env(CLOCK) at [get_full_name $pin]" }
            if {$side eq "min" && ($early eq "" || $time < $early)} { set early $time; set earliest [get_full_name $pin] }
            if {$side eq "max" && ($late eq "" || $time > $late)} { set late $time; set latest_pin [get_full_name $pin] }
        }
    }
    set skew [expr {$late - $early}]
    puts [format "FIGURE flat_clock_skew_ns %.3f, from %.3f ns at %s to %.3f ns at %s (limit %s)" \
        $skew $early $earliest $late $latest_pin $::env(SKEW_LIMIT)]
    if {$skew > $::env(SKEW_LIMIT)} { lappend misses [format "skew %.3f ns is over %s ns" $skew $::env(SKEW_LIMIT)] }
}

if {!$::env(TOP_TREE)} {
    lappend misses "the top has no clock tree yet: its clock is ideal and its parasitics are estimated from placement"
}
foreach miss $misses { puts "FAIL: $miss" }
if {[llength $misses]} { exit 1 }
puts "PASS"
