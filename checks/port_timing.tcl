# Timing of a session's constraints at ports and registers, for comparing two readings of a mode

proc slack_text {value} {
    if {$value eq "" || abs($value) > 1e20} { return INF }
    format %.4f $value
}

# Slack at every port for setup and hold at either edge, at every register's data pins, the
# session's worst and total slacks, and the constraints as the timer holds them
proc write_port_timing {prefix} {
    sta::worst_slack_cmd max
    set ports [lsort -dictionary -index 0 [lmap port [get_ports *] { list [get_full_name $port] $port }]]
    set out [open $prefix.tsv w]
    foreach entry $ports {
        lassign $entry name port
        set figures [list "port $name [get_property $port direction]"]
        foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
            lappend figures [slack_text [get_property $port $property]]
        }
        puts $out [join $figures \t]
    }
    foreach entry [lsort -index 0 [lmap pin [all_registers -data_pins] { list [get_full_name $pin] $pin }]] {
        lassign $entry name pin
        puts $out "end $name\t[slack_text [get_property $pin slack_max]]\t[slack_text [get_property $pin slack_min]]"
    }
    foreach side {max min} {
        puts $out "worst $side\t[slack_text [sta::worst_slack -$side]]"
        puts $out "total $side\t[slack_text [sta::total_negative_slack -$side]]"
    }
    close $out
    write_sdc -no_timestamp -digits 4 $prefix.sdc
}

# Lines of a file, a line that ends in a backslash joined to the next
proc read_lines {file} {
    set channel [open $file]
    set text [regsub -all {\\\n\s*} [string trimright [read $channel] \n] " "]
    close $channel
    split $text \n
}

# Port delays of a written SDC by port, clock and edge flags, without their values; bounds that
# leave the clock latency out and name a port; every other constraint line as it stands
proc split_constraints {file} {
    set delays {}
    set bounds {}
    set others {}
    foreach line [read_lines $file] {
        if {[regexp {^\s*(#|$)} $line]} continue
        if {[regexp {^set_(max|min)_delay .*-ignore_clock_latency.* -(from|to) (\[list )?\[get_ports } $line]} {
            lappend bounds $line
            continue
        }
        if {[regexp {^(set_input_delay|set_output_delay) \S+ (.*) \[get_(?:ports|pins) \{?([^{}\s]*?)\}?\]$} $line -> command options target]} {
            if {![regexp {\-clock \[get_clocks \{?([^\}\]]+)\}?\]} $options -> clock]} { set clock - }
            set flags [lsort [regexp -all -inline -- {-(?:min|max|rise|fall|clock_fall|add_delay|network_latency_included|source_latency_included)\M} $options]]
            lappend delays [join [list $command $target $clock {*}$flags] " "]
        } else {
            lappend others $line
        }
    }
    list [lsort $delays] $bounds $others
}

# Differences between two port timings, within a tolerance in ns. A latency-free bound on a port
# may stand in the candidate alone, where it takes a reference arrival back out of a written
# delay: the slacks hold it.
proc compare_port_timing {reference candidate tolerance} {
    set faults {}
    foreach line [read_lines $reference.tsv] { set expected([lindex [split $line \t] 0]) [lrange [split $line \t] 1 end] }
    foreach line [read_lines $candidate.tsv] { set found([lindex [split $line \t] 0]) [lrange [split $line \t] 1 end] }
    foreach key [lsort -dictionary [array names expected]] {
        if {![info exists found($key)]} { lappend faults "$key missing"; continue }
        set labels [dict get {4 {setup_rise setup_fall hold_rise hold_fall} 2 {setup hold} 1 slack} [llength $expected($key)]]
        foreach want $expected($key) have $found($key) label $labels {
            if {($want eq "INF") != ($have eq "INF") || ($want ne "INF" && abs($want - $have) > $tolerance)} {
                lappend faults "$key $label: $have against $want"
            }
        }
    }
    foreach key [array names found] { if {![info exists expected($key)]} { lappend faults "$key not in the reference" } }

    lassign [split_constraints $reference.sdc] want_delays want_bounds want_others
    lassign [split_constraints $candidate.sdc] have_delays have_bounds have_others
    foreach line $want_bounds { if {$line ni $have_bounds} { lappend faults "bound missing: $line" } }
    foreach line $want_delays { if {$line ni $have_delays} { lappend faults "delay missing: $line" } }
    foreach line $have_delays { if {$line ni $want_delays} { lappend faults "delay added: $line" } }
    foreach line $want_others { if {$line ni $have_others} { lappend faults "constraint missing: $line" } }
    foreach line $have_others { if {$line ni $want_others} { lappend faults "constraint added: $line" } }
    return $faults
}
