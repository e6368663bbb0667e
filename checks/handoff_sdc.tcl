# Hand-off SDC of one mode at one corner: the level's constraints as sign-off reads them on the final
# layout, with the port budgets of the sign-off's SDC procedures written out as numbers. The timing
# of the original reading goes beside it, for the check that holds the two together.

source checks/load_final.tcl
read_spef $::env(SPEF)
source checks/port_timing.tcl

# Sign-off's reading: the mode named, the clock tree built
set ::env(SIGNOFF_MODE) $::env(MODE)
set ::clock_tree_built 1

# Object commands that a chip team's timer reads as they stand
set plain_commands {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs all_outputs all_clocks all_registers}

proc is_plain {text} {
    if {[string first "\$" $text] >= 0} { return 0 }
    # Bus bits in braces are names, not commands
    regsub -all {\{[^{}]*\}} $text {} text
    foreach {match command} [regexp -all -inline {\[\s*([^\s\]]+)} $text] {
        if {$command ni $::plain_commands} { return 0 }
    }
    return 1
}

# Comment lines, blank lines and whole commands of a constraint text, in order
proc items_of {text} {
    set items {}
    set pending ""
    foreach line [split [string trimright $text \n] \n] {
        if {$pending eq "" && [regexp {^\s*(#|$)} $line]} {
            lappend items [list text [string trim $line]]
            continue
        }
        append pending $line \n
        if {[info complete $pending] && ![regexp {\\\n$} $pending]} {
            lappend items [list command [string trim $pending]]
            set pending ""
        }
    }
    if {$pending ne ""} { error "unfinished command at the end of the constraints: $pending" }
    return $items
}

# Words of a command as written, a bracketed or braced word kept whole
proc words_of {text} {
    set words {}
    set word ""
    foreach piece [regexp -all -inline {\S+} $text] {
        append word [expr {$word eq "" ? "" : " "}] $piece
        if {[info complete $word]} {
            lappend words $word
            set word ""
        }
    }
    return $words
}

# Each command is run as the original has it, and noted with what the hand-off file gets in its place:
#   text LINE                 written as it stands
#   procedures                where the sign-off's SDC procedures were read
#   arrival CLOCK             where at_mean_arrival was asked for CLOCK
#   delay INDEX TARGET        a port delay, numbered in the order read
#   bound INDEX               a bound between clocks that leaves their latency out
# Variables are written nowhere.
set plan {}
set delays {}
set bounds {}
set excepted_from {}
set excepted_to {}

# Options with a value, flags and plain values of a command's words
proc parsed {words} {
    set options [dict create]
    set flags {}
    set values {}
    for {set index 0} {$index < [llength $words]} {incr index} {
        set word [lindex $words $index]
        if {[string is double -strict $word] || ![string match -* $word]} {
            lappend values $word
        } elseif {$word in {-from -to -through -rise_from -fall_from -rise_to -fall_to -rise_through -fall_through -clock -reference_pin -comment}} {
            dict set options $word [lindex $words [incr index]]
        } else {
            lappend flags $word
        }
    }
    list $options $flags $values
}

proc names_of {objects kind} {
    lmap object $objects {
        if {![string match *_p_$kind $object]} { error "expected only [string tolower $kind]s, found [get_full_name $object]" }
        get_name $object
    }
}

# A command with the numbers that the constraints compute written out: a variable that holds a
# number, and a [format ...] or [expr ...] word, become their values, as the timer gets them.
# Object commands stay as they are written.
set numeric_variables {}
proc resolved {text} {
    while {[regexp -indices {\[\s*(format|expr)\s} $text match]} {
        set start [lindex $match 0]
        set depth 0
        for {set end $start} {$end < [string length $text]} {incr end} {
            set char [string index $text $end]
            if {$char eq "\["} { incr depth } elseif {$char eq "\]"} { incr depth -1; if {$depth == 0} break }
        }
        if {$depth != 0} { error "unbalanced brackets in: $text" }
        set value [uplevel #0 [list subst -nobackslashes -novariables [string range $text $start $end]]]
        if {![string is double -strict $value]} { error "a computed word is not a number: $text" }
        set text [string replace $text $start $end $value]
    }
    foreach variable $::numeric_variables {
        regsub -all "\\\$$variable\\M" $text [set ::$variable] text
    }
    return $text
}

proc run {command} {
    if {[catch { uplevel #0 $command } message]} { error "$message\n    in: $command" }
}

proc take {items} {
    foreach item $items {
        lassign $item kind text
        if {$kind eq "text"} {
            lappend ::plan [list text $text]
            continue
        }
        regexp {^(\S+)} $text -> name
        switch -- $name {
            source {
                if {[file dirname [lindex $text end]] ne $::env(SDC_HELPER_DIR)} { error "only the sign-off helper may be sourced: $text" }
                run $text
                lappend ::plan [list procedures]
            }
            set {
                if {![regexp {^set\s+(\S+)\s+(.*)$} $text -> variable value]} { error "unread assignment: $text" }
                run $text
                if {[string is double -strict [set ::$variable]]} { lappend ::numeric_variables $variable }
                if {[regexp {^\[at_mean_arrival\s+(\S+)\]$} $value -> clock]} {
                    lappend ::plan [list arrival $clock]
                } elseif {[is_plain $value] && [regexp {^\[.*\]$} $value]} {
                    set ::plain_value($variable) $value
                }
            }
            if {
                if {[llength $text] != 3} { error "only a plain 'if {condition} {body}' can be written out: $text" }
                lassign $text keyword condition body
                if {[uplevel #0 [list expr $condition]]} { take [items_of $body] }
            }
            set_input_delay -
            set_output_delay {
                # The words as the timer gets them, with at_mean_arrival's list spread out
                set words [uplevel #0 "list [string range $text [string length $name] end]"]
                run $text
                lappend ::delays [list $name $words]
                lappend ::plan [list delay [expr {[llength $::delays] - 1}] [lindex [words_of $text] end]]
            }
            set_false_path -
            set_multicycle_path -
            set_max_delay -
            set_min_delay {
                set text [resolved $text]
                if {![is_plain $text]} { error "only plain SDC can be written out: $text" }
                set words [uplevel #0 "list [string range $text [string length $name] end]"]
                run $text
                lappend ::plan [list text $text]
                lassign [parsed $words] options flags values
                foreach {side key} {from -from from -rise_from from -fall_from to -to to -rise_to to -fall_to} {
                    if {![dict exists $options $key]} continue
                    foreach object [dict get $options $key] {
                        if {[string match *_p_Port $object]} { dict set ::excepted_$side [get_full_name $object] 1 }
                    }
                }
                if {"-ignore_clock_latency" in $flags} {
                    if {[lsort [dict keys $options]] ne {-from -to} || [llength $values] != 1} {
                        error "only a bound from clocks to clocks can leave their latency out here: $text"
                    }
                    lappend ::bounds [list $name [lindex $values 0] [names_of [dict get $options -from] Clock] [names_of [dict get $options -to] Clock]]
                    lappend ::plan [list bound [expr {[llength $::bounds] - 1}]]
                }
            }
            default {
                set text [resolved $text]
                if {![is_plain $text]} { error "only plain SDC can be written out: $text" }
                run $text
                lappend ::plan [list text $text]
            }
        }
    }
}

set channel [open $::env(SDC)]
set original [read $channel]
close $channel
take [items_of $original]
foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
write_port_timing $::env(REFERENCE)

# Arrival of a clock's edge at a pin, early (min) and late (max), from the edge, in ns
proc clock_arrival {pin clock_name transition side} {
    set vertex [lindex [$pin vertices] 0]
    set clock [lindex [get_clocks $clock_name] 0]
    set edge_time [sta::time_sta_ui [lindex [$clock waveform] [expr {$transition eq "rise" ? 0 : 1}]]]
    set found {}
    set paths [$vertex path_iterator $transition $side]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ \S+ \S+ (\S+) [v^] \(clock prop\)} [$path tag] -> name] && $name eq $clock_name} {
            lappend found [expr {[sta::time_sta_ui [$path arrival]] - $edge_time}]
        }
    }
    $paths finish
    if {![llength $found]} { error "no propagated arrival of $clock_name at [get_full_name $pin]" }
    tcl::mathfunc::$side {*}$found
}

# Targets by name, whole buses as NAME[*]
proc target_text {objects} {
    set names [lmap object $objects { get_full_name $object }]
    foreach object $objects {
        if {![string match *_p_Port $object]} { return "\[get_pins {[join [lsort -dictionary $names]]}\]" }
    }
    foreach port [get_ports *] {
        if {[regexp {^(.*)\[\d+\]$} [get_full_name $port] -> bus]} { lappend bits($bus) [get_full_name $port] }
    }
    set words {}
    foreach name [lsort -dictionary $names] {
        if {[regexp {^(.*)\[\d+\]$} $name -> bus] && 0 ni [lmap bit $bits($bus) { expr {$bit in $names} }]} {
            set name "$bus\[*\]"
        }
        if {$name ni $words} { lappend words $name }
    }
    return "\[get_ports {[join $words]}\]"
}

proc clock_name {clock} {
    if {[string match *_p_Clock $clock]} { return [get_name $clock] }
    return $clock
}

# A port delay with numbers. The timer adds the reference pin's arrival to an input delay and takes
# it off an output delay, the late arrival for -max and the early one for -min.
proc written_delays {command words target} {
    lassign [parsed $words] options flags values
    foreach flag $flags {
        if {$flag ni {-max -min -rise -fall -add_delay -clock_fall}} { error "$command option $flag can't be written out" }
    }
    foreach option [dict keys $options] {
        if {$option ni {-clock -reference_pin}} { error "$command option $option can't be written out" }
    }
    if {[llength $values] != 2} { error "$command with [llength $values] values where a delay and a target were expected" }
    lassign $values delay objects
    set clock [clock_name [dict get $options -clock]]
    set sides [lmap side {max min} { if {"-$side" ni $flags} continue; set side }]
    if {![llength $sides]} { set sides {max min} }
    set kept [lmap flag $flags { if {$flag in {-max -min}} continue; set flag }]
    set lines {}
    foreach side $sides {
        set value $delay
        if {[dict exists $options -reference_pin]} {
            set transition [expr {"-clock_fall" in $flags ? "fall" : "rise"}]
            set arrival [clock_arrival [dict get $options -reference_pin] $clock $transition $side]
            set value [expr {$command eq "set_input_delay" ? $delay + $arrival : $delay - $arrival}]
        }
        lappend lines [join [list $command -clock $clock -$side {*}$kept [format %.3f $value] $target] " "]
    }
    return $lines
}

proc clocks_text {names} {
    if {[llength $names] == 1} { return "\[get_clocks [lindex $names 0]\]" }
    return "\[get_clocks {$names}\]"
}

# Output ports of a list that paths from the clocks reach
proc ports_reached {clocks ports side} {
    set reached {}
    foreach end [find_timing_paths -from [get_clocks $clocks] -to $ports -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
        dict set reached [get_full_name [$end pin]] 1
    }
    lmap port $ports { if {![dict exists $reached [get_full_name $port]]} continue; set port }
}

# A bound that leaves the clocks' latency out leaves out an output's reference arrival too, which
# the written delays carry. Each output that such a bound reaches gets one of its own, less that
# arrival. The original's exceptions that name the port come first and are left as they stand.
# Inputs under such a bound keep their written delays: the check's register slacks show any path
# of theirs that it would change.
proc bound_lines {command value from to} {
    set side [expr {$command eq "set_max_delay" ? "max" : "min"}]
    set lines {}
    foreach entry $::delays {
        lassign $entry delay_command words
        lassign [parsed $words] options flags values
        if {$delay_command ne "set_output_delay" || ![dict exists $options -reference_pin]} continue
        if {("-max" in $flags || "-min" in $flags) && "-$side" ni $flags} continue
        set clock [clock_name [dict get $options -clock]]
        if {$clock ni $to} continue
        set ports [lmap port [lindex $values end] { if {[dict exists $::excepted_to [get_full_name $port]]} continue; set port }]
        set reached [ports_reached $from $ports $side]
        if {![llength $reached]} continue
        set transition [expr {"-clock_fall" in $flags ? "fall" : "rise"}]
        set arrival [clock_arrival [dict get $options -reference_pin] $clock $transition $side]
        lappend lines "$command [format %.3f [expr {$value - $arrival}]] -ignore_clock_latency -from [clocks_text $from] -to [target_text $reached]"
    }
    return $lines
}

# The reference pin that each at_mean_arrival chose, and its arrivals
set references {}
foreach entry $delays {
    lassign $entry command words
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} continue
    set clock [clock_name [lindex $words [lsearch -exact $words -clock]+1]]
    set pin [lindex $words $at+1]
    dict set references $clock [list [get_full_name $pin] [clock_arrival $pin $clock rise max] [clock_arrival $pin $clock rise min]]
}

set out [open $::env(OUT) w]
if {[lindex $plan 0 0] eq "text" && [string match #* [lindex $plan 0 1]]} {
    puts $out [lindex $plan 0 1]
    set plan [lrange $plan 1 end]
}
puts $out "# [string totitle $::env(CORNER)] corner, for the final layout with its clock tree built. Generated by"
puts $out "# checks/handoff_sdc.tcl from $::env(SDC), with the port budgets of"
puts $out "# $::env(SDC_HELPER_DIR)/sdc.tcl written as numbers."
foreach step $plan {
    lassign $step kind first second
    switch -- $kind {
        text { puts $out $first }
        procedures {
            puts $out "# The tree is built, so the clocks are propagated and the port delays count from it"
            puts $out "set_propagated_clock \[all_clocks\]"
        }
        arrival {
            if {![dict exists $references $first]} {
                puts $out "# $first reaches no register through a built tree here, so its port delays count from its edge"
                continue
            }
            lassign [dict get $references $first] pin late early
            puts $out "# Port delays of $first count from its arrival at $pin,"
            puts $out [format "# the register nearest the mean arrival: %.3f ns late and %.3f ns early at this corner, derated." $late $early]
            puts $out "# An input delay is the budget plus that arrival and an output delay the budget less it, the late"
            puts $out "# arrival for -max and the early one for -min."
        }
        delay {
            lassign [lindex $delays $first] command words
            if {[is_plain $second]} {
                set target $second
            } elseif {[regexp {^\$(\w+)$} $second -> variable] && [info exists plain_value($variable)]} {
                set target $plain_value($variable)
            } else {
                set target [target_text [lindex $words end]]
            }
            foreach line [written_delays $command $words $target] { puts $out $line }
        }
        bound {
            set lines [bound_lines {*}[lindex $bounds $first]]
            if {[llength $lines]} {
                puts $out "# The bound above leaves the clock latency out, and with it the reference arrival that the"
                puts $out "# output delays of this file carry: the outputs that it reaches get a bound of their own, less"
                puts $out "# that arrival."
                foreach line $lines { puts $out $line }
            }
        }
    }
}
close $out
puts "handoff SDC: [llength $delays] port delays written out, [dict size $references] reference pins, in $::env(OUT)"
