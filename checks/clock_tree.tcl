# Clock insertion and skew at one corner, on the final layout's parasitics

source checks/load_final.tcl
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Insertion counts the late derate. Skew is the spread of the arrivals themselves, so the derates
# are taken off for it. A hardened block's flops count by the latency inside it that its view gives.
proc latencies {file} {
    report_clock_latency -include_internal_latency > $file
    set text [read [set channel [open $file]]]
    close $channel
    set found {}
    foreach {- clock} [regexp -all -inline -line {^Clock (\S+)$} $text] { lappend found $clock }
    set spans {}
    foreach {- low high} [regexp -all -inline -line {^\s+([-\d.]+)\s+([-\d.]+) latency$} $text] { lappend spans $low $high }
    if {![llength $found] || ![llength $spans]} { fail "no clock latency in $file" }
    return $spans
}

set file $::env(REPORTS)/clock_tree_$::env(CORNER)
set insertion 0.0
foreach {low high} [latencies $file.derated.rpt] { set insertion [expr {max($insertion, $high)}] }
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set skew 0.0
foreach {low high} [latencies $file.rpt] { set skew [expr {max($skew, $high - $low)}] }

puts [format "FIGURE clock_insertion_%s_ns %.3f (limit %s)" $::env(CORNER) $insertion $::env(INSERTION_LIMIT)]
puts [format "FIGURE clock_skew_%s_ns %.3f (limit %s)" $::env(CORNER) $skew $::env(SKEW_LIMIT)]
if {$insertion > $::env(INSERTION_LIMIT)} { fail "insertion [format %.3f $insertion] ns is over $::env(INSERTION_LIMIT) ns" }
if {$skew > $::env(SKEW_LIMIT)} { fail "skew [format %.3f $skew] ns is over $::env(SKEW_LIMIT) ns" }
puts "PASS"
