# Checks that stop a stage: unconstrained endpoints, illegal macros and unconnected supplies

# The timer's own setup check: every endpoint constrained, every register clocked, no loop
proc check_constraints {} {
    sta::redirect_string_begin
    check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
    set found [string trim [sta::redirect_string_end]]
    if {$found ne ""} {
        puts $found
        error "the constraints leave endpoints or registers unchecked"
    }
}

# Macros placed, fixed, on the manufacturing grid, inside the core, and apart from each other
proc check_macros {} {
    set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
    set core [$::block getCoreArea]
    set boxes {}
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock]} { continue }
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { error "macro $name is not fixed" }
        set box [$inst getBBox]
        if {[$box xMin] % $grid || [$box yMin] % $grid} { error "macro $name is off the manufacturing grid" }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "macro $name reaches outside the core"
        }
        foreach other $boxes {
            lassign $other other_name x0 y0 x1 y1
            if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
                error "macros $name and $other_name overlap"
            }
        }
        lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# Every supply net in one piece, with every cell and macro pin on it
proc check_supplies {} {
    foreach net [$::block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            if {[catch {check_power_grid -net [$net getName]} message]} { error "supply [$net getName] is not connected: $message" }
        }
    }
}
