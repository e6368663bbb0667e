# SRAM clock pins on the leaf of their read-data capture flops (130 MHz grade)
#
# The tree builder gives each SRAM clock pin a branch of its own, which parts from the branches of
# the clock gates in front of the flops that capture the SRAM's read data near the root. The late
# derate on the two long unshared branches, and a macro clock that comes later than its capture
# flops', then take the read path's margin. For each SRAM port this moves the port's clock pin
# onto the leaf net that clocks the nearest of those gates, so that the macro and the gate share
# the whole tree and the gate's other flops share it down to their common branch. The capture
# flops keep their arrival, and the macro's clock comes at the gates' clock, ahead of its flops by
# the gate and its buffer. The macro's input paths pay for that advance, so they are budgeted with
# the read paths (specification, Release 1.2). The macro's old branch, left without loads, is
# removed.
#
# Sourced by flow/clock_tree.tcl once the tree is built and the clocks are propagated, before
# timing repair. Settings: CLOCK_SHARE_CELLS (macro masters, glob), CLOCK_SHARE_FANOUT (most loads
# a leaf net may reach with the macro pin), CLOCK_SHARE_DELAY_CELL (optional: a cell between the
# leaf and the macro pin), CLOCK_LATE_FLOPS and CLOCK_EARLY_FLOPS (optional, below), CLOCK_GATE,
# CLOCK_GATE_CLOCK_PIN, FLOP_CLOCK_PIN.

proc share_pin {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc share_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc share_is_buffer {inst} {
    string match {sg13g2_buf_*} [[$inst getMaster] getName]
}

proc share_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { return $iterm }
    }
    return NULL
}

proc share_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
    return $loads
}

# Worst setup slack of the paths from an SRAM port's read data
proc share_read_slack {inst port} {
    set pins {}
    foreach dout [$inst getITerms] {
        if {[string match "${port}_DOUT*" [[$dout getMTerm] getName]] && [$dout getNet] ne "NULL"} { lappend pins [share_pin $dout] }
    }
    set paths [find_timing_paths -from $pins -path_delay max -group_path_count 1]
    if {![llength $paths]} { error "clock share: no read path from [$inst getName] port $port" }
    get_property [lindex $paths 0] slack
}

# The macro's clock pin onto a leaf, behind the delay cell if there is one
proc share_connect {clock leaf name x y} {
    $clock disconnect
    if {![info exists ::env(CLOCK_SHARE_DELAY_CELL)]} {
        $clock connect $leaf
        return
    }
    set delay [odb::dbInst_create $::block [[ord::get_db] findMaster $::env(CLOCK_SHARE_DELAY_CELL)] $name]
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    set delay_net [odb::dbNet_create $::block ${name}_net]
    $delay_net setSigType CLOCK
    [share_input $delay] connect $leaf
    foreach iterm [$delay getITerms] { if {[$iterm isOutputSignal]} { $iterm connect $delay_net } }
    $clock connect $delay_net
}

proc share_disconnect {clock old name} {
    $clock disconnect
    set delay [$::block findInst $name]
    if {$delay ne "NULL"} {
        odb::dbNet_destroy [$::block findNet ${name}_net]
        odb::dbInst_destroy $delay
    }
    $clock connect $old
}

proc share_centre {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Remove a buffer of the tree that drives nothing any more, and any above it left so
proc share_prune {net} {
    while {$net ne "NULL"} {
        if {[share_loads $net] || [llength [$net getBTerms]]} return
        set driver [share_driver $net]
        if {$driver eq "NULL"} return
        set inst [$driver getInst]
        if {![share_is_buffer $inst]} return
        set above [[share_input $inst] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr ::share_pruned
        set net $above
    }
}

set ::share_pruned 0
set share_moved 0
set share_macros {}
foreach inst [$block getInsts] {
    if {[string match $::env(CLOCK_SHARE_CELLS) [[$inst getMaster] getName]]} { lappend share_macros $inst }
}
estimate_parasitics -placement

foreach inst $share_macros {
    foreach clock [$inst getITerms] {
        set clock_name [[$clock getMTerm] getName]
        if {![string match {?_CLK} $clock_name] || [$clock getNet] eq "NULL"} continue
        set port [string index $clock_name 0]

        # Gates in front of the flops that take this port's read data, through clock buffers
        set gates {}
        set flops 0
        foreach dout [$inst getITerms] {
            if {![string match "${port}_DOUT*" [[$dout getMTerm] getName]] || [$dout getNet] eq "NULL"} continue
            foreach load [[$dout getNet] getITerms] {
                if {![$load isInputSignal]} continue
                set flop_clock [[$load getInst] findITerm $::env(FLOP_CLOCK_PIN)]
                if {$flop_clock eq "NULL"} continue
                set net [$flop_clock getNet]
                for {set depth 0} {$depth < 10 && $net ne "NULL"} {incr depth} {
                    set driver [share_driver $net]
                    if {$driver eq "NULL"} break
                    set up [$driver getInst]
                    if {[[$up getMaster] getName] eq $::env(CLOCK_GATE)} {
                        incr flops
                        if {[lsearch -exact $gates $up] < 0} { lappend gates $up }
                        break
                    }
                    if {![share_is_buffer $up]} break
                    set net [[share_input $up] getNet]
                }
            }
        }
        if {![llength $gates]} {
            puts "clock share: [$inst getName] $clock_name has no gated read-data flops"
            continue
        }

        # The leaf of the nearest gate that has room for one more load
        lassign [share_centre $clock] x y
        set choices {}
        foreach gate $gates {
            set gate_clock [$gate findITerm $::env(CLOCK_GATE_CLOCK_PIN)]
            lassign [share_centre $gate_clock] gx gy
            lappend choices [list [expr {abs($gx - $x) + abs($gy - $y)}] $gate_clock]
        }
        set leaf ""
        set candidates {}
        foreach choice [lsort -integer -index 0 $choices] {
            set net [[lindex $choice 1] getNet]
            if {$net eq [$clock getNet]} { set leaf ""; set candidates {}; break }
            if {[share_loads $net] < $::env(CLOCK_SHARE_FANOUT) && [lsearch -exact [lmap candidate $candidates { lindex $candidate 0 }] $net] < 0} {
                lappend candidates [list $net [expr {[lindex $choice 0] / double($dbu)}] [share_pin [lindex $choice 1]]]
            }
        }
        if {![llength $candidates]} {
            puts "clock share: [$inst getName] $clock_name stays: no gate leaf with room, or already shared"
            continue
        }
        lassign [lindex $candidates 0] leaf distance gate_pin
        set before [get_property [share_pin $clock] arrival_max_rise]
        set old [$clock getNet]
        # A delay cell at the macro pin, so that the macro comes less far ahead of its flops
        set name clock_share_delay_$share_moved

        # With CLOCK_SHARE_BY_SLACK the leaf is the one of the gates' whose read paths keep the most
        # setup slack on the estimated wires, since the gates of one port's flops can part near the root
        if {[info exists ::env(CLOCK_SHARE_BY_SLACK)] && [llength $candidates] > 1} {
            set best -Inf
            foreach candidate $candidates {
                share_connect $clock [lindex $candidate 0] $name $x $y
                estimate_parasitics -placement
                set slack [share_read_slack $inst $port]
                puts [format "clock share: %s %s on %s, read slack %.3f ns" [$inst getName] $clock_name [[lindex $candidate 0] getName] $slack]
                if {$slack > $best} { set best $slack; lassign $candidate leaf distance gate_pin }
                share_disconnect $clock $old $name
            }
        }
        set gate_arrival [get_property $gate_pin arrival_max_rise]
        share_connect $clock $leaf $name $x $y
        share_prune $old
        incr share_moved
        puts [format "clock share: %s %s onto %s (gate %s, %.1f um away), %d gates of %d flops; macro was at %.3f ns, the gate at %.3f" \
            [$inst getName] $clock_name [$leaf getName] [get_full_name $gate_pin] $distance [llength $gates] $flops $before $gate_arrival]
    }
}
detailed_placement
# Late capture (CLOCK_LATE_FLOPS: instance pattern and delay cell, optional). A register whose
# inputs come over long paths and whose outputs leave only through a crossing bounded without clock
# latency, such as a read-data register taken across to another clock, can be clocked later at no
# cost to the paths it launches. Each clock gate in front of the matching flops, or the flop itself
# where none is, gets the delay cell at its clock pin.
set late_count 0
if {[info exists ::env(CLOCK_LATE_FLOPS)]} {
    lassign $::env(CLOCK_LATE_FLOPS) late_pattern late_cell
    set late_master [[ord::get_db] findMaster $late_cell]
    if {$late_master eq "NULL"} { error "clock late: no cell $late_cell" }
    set late_pins {}
    set late_flops 0
    foreach flop [$block getInsts] {
        if {![string match $late_pattern [$flop getName]]} continue
        set flop_clock [$flop findITerm $::env(FLOP_CLOCK_PIN)]
        if {$flop_clock eq "NULL" || [$flop_clock getNet] eq "NULL"} continue
        incr late_flops
        set pin $flop_clock
        set net [$flop_clock getNet]
        for {set depth 0} {$depth < 10 && $net ne "NULL"} {incr depth} {
            set driver [share_driver $net]
            if {$driver eq "NULL"} break
            set up [$driver getInst]
            if {[[$up getMaster] getName] eq $::env(CLOCK_GATE)} { set pin [$up findITerm $::env(CLOCK_GATE_CLOCK_PIN)]; break }
            if {![share_is_buffer $up]} break
            set net [[share_input $up] getNet]
        }
        if {[lsearch -exact $late_pins $pin] < 0} { lappend late_pins $pin }
    }
    if {!$late_flops} { error "clock late: no flop matches $late_pattern" }
    foreach pin $late_pins {
        set before [get_property [share_pin $pin] arrival_max_rise]
        lassign [share_centre $pin] x y
        set name clock_late_$late_count
        set delay [odb::dbInst_create $block $late_master $name]
        $delay setLocation $x $y
        $delay setPlacementStatus PLACED
        set delay_net [odb::dbNet_create $block ${name}_net]
        $delay_net setSigType CLOCK
        set leaf [$pin getNet]
        $pin disconnect
        [share_input $delay] connect $leaf
        foreach iterm [$delay getITerms] { if {[$iterm isOutputSignal]} { $iterm connect $delay_net } }
        $pin connect $delay_net
        incr late_count
        puts [format "clock late: %s behind %s, was at %.3f ns" [get_full_name [share_pin $pin]] $late_cell $before]
    }
    puts "clock late: $late_count delay cells for $late_flops flops of $late_pattern"
    detailed_placement
}

# Early launch (CLOCK_EARLY_FLOPS: instance pattern and a count of tree levels, optional). A
# register whose inputs come only through a crossing bounded without clock latency, such as an
# address register taken over from another clock, can be clocked earlier at no cost to the paths
# that reach it. The clock gate in front of the matching flops, or the flop itself where none is,
# moves that many levels up its branch, to the net that drives the buffer above it, while that net
# has room for one more load.
set early_count 0
if {[info exists ::env(CLOCK_EARLY_FLOPS)]} {
    lassign $::env(CLOCK_EARLY_FLOPS) early_pattern early_levels
    set early_pins {}
    set early_flops 0
    foreach flop [$block getInsts] {
        if {![string match $early_pattern [$flop getName]]} continue
        set flop_clock [$flop findITerm $::env(FLOP_CLOCK_PIN)]
        if {$flop_clock eq "NULL" || [$flop_clock getNet] eq "NULL"} continue
        incr early_flops
        set pin $flop_clock
        set net [$flop_clock getNet]
        for {set depth 0} {$depth < 10 && $net ne "NULL"} {incr depth} {
            set driver [share_driver $net]
            if {$driver eq "NULL"} break
            set up [$driver getInst]
            if {[[$up getMaster] getName] eq $::env(CLOCK_GATE)} { set pin [$up findITerm $::env(CLOCK_GATE_CLOCK_PIN)]; break }
            if {![share_is_buffer $up]} break
            set net [[share_input $up] getNet]
        }
        if {[lsearch -exact $early_pins $pin] < 0} { lappend early_pins $pin }
    }
    if {!$early_flops} { error "clock early: no flop matches $early_pattern" }
    foreach pin $early_pins {
        set before [get_property [share_pin $pin] arrival_max_rise]
        set old [$pin getNet]
        set target $old
        for {set level 0} {$level < $early_levels} {incr level} {
            set driver [share_driver $target]
            if {$driver eq "NULL" || ![share_is_buffer [$driver getInst]]} break
            set above [[share_input [$driver getInst]] getNet]
            if {$above eq "NULL" || [share_loads $above] >= $::env(CLOCK_SHARE_FANOUT)} break
            set target $above
        }
        if {$target eq $old} {
            puts "clock early: [get_full_name [share_pin $pin]] stays, no room above"
            continue
        }
        $pin disconnect
        $pin connect $target
        share_prune $old
        incr early_count
        puts [format "clock early: %s onto %s, was at %.3f ns" [get_full_name [share_pin $pin]] [$target getName] $before]
    }
    puts "clock early: $early_count clock pins moved for $early_flops flops of $early_pattern"
}

estimate_parasitics -placement
foreach inst $share_macros {
    foreach clock [$inst getITerms] {
        if {![string match {?_CLK} [[$clock getMTerm] getName]] || [$clock getNet] eq "NULL"} continue
        puts [format "clock share: %s %s now at %.3f ns" [$inst getName] [[$clock getMTerm] getName] [get_property [share_pin $clock] arrival_max_rise]]
    }
}
puts "clock share: $share_moved macro clock pins moved, $::share_pruned tree buffers left without loads removed"
