# Floorplan: outline, rows and tracks, then the level's macros and pins

source flow/load.tcl

foreach lib [[ord::get_db] getLibs] {
    set found [$lib findSite $::env(SITE)]
    if {$found ne "NULL"} { set site $found }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# Areas of the netlist, with the scan flops that the next stage swaps in
array set twin $::env(SCAN_TWINS)
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[info exists twin([$master getName])]} { set master [[ord::get_db] findMaster $twin([$master getName])] }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "netlist with scan flops: cells %.0f um2, macros %.0f um2" $cell_area $macro_area]

if {[info exists ::env(CORE_SITES_ROWS)]} {
    # Core of a given size in sites and rows: another build of an outline that is already fixed
    lassign $::env(CORE_SITES_ROWS) sites rows
} elseif {[info exists ::env(UTILIZATION)]} {
    # Core: the cells grown by the clock tree and repairs, and the macros, at the target utilization
    set core_area [expr {($cell_area * $::env(CELL_GROWTH) + $macro_area) / ($::env(UTILIZATION) / 100.0)}]
    lassign $::env(CORE_MARGIN) margin_x margin_y
    if {[info exists ::env(DIE_ASPECT)]} {
        # The die, which is the outline the parent sees, is the rectangle: its height h solves
        # (aspect h - 2 mx) (h - 2 my) = core area, the rows round it, and the width follows the
        # rounded height to the nearest site, so the ratio is off by half a site at most.
        set aspect $::env(DIE_ASPECT)
        set b [expr {-2.0 * ($margin_x + $aspect * $margin_y)}]
        set c [expr {4.0 * $margin_x * $margin_y - $core_area}]
        set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect)}]
        set rows [expr {round(($die_height - 2 * $margin_y) / $row_height)}]
        set die_height [expr {$rows * $row_height + 2 * $margin_y}]
        set sites [expr {round(($aspect * $die_height - 2 * $margin_x) / $site_width)}]
    } else {
        set rows [expr {round(sqrt($core_area / $::env(ASPECT)) / $row_height)}]
        set sites [expr {round($core_area / ($rows * $row_height) / $site_width)}]
    }
} else {
    # Core: the partitions in a row along the north edge, with the strip below them
    set partition [[ord::get_db] findMaster $::env(PARTITION)]
    set partition_width [expr {[$partition getWidth] / double($dbu)}]
    set partition_height [expr {[$partition getHeight] / double($dbu)}]
    set count [llength [instances_of $::env(PARTITION)]]
    set width [expr {$count * $partition_width + ($count - 1) * $::env(PARTITION_CHANNEL) + 2 * $::env(PARTITION_SIDE)}]
    set sites [expr {int(ceil($width / $site_width))}]
    set rows [expr {int(ceil($::env(STRIP_HEIGHT) / $row_height)) + int(ceil($partition_height / $row_height))}]
}
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
lassign $::env(CORE_MARGIN) margin_x margin_y
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "core %.2f x %.2f um (%d rows of %d sites), die %.2f x %.2f um (%.4f:1, %.0f um2)" $core_width $core_height $rows $sites $die_width $die_height \
    [expr {$die_width / $die_height}] [expr {$die_width * $die_height}]]

initialize_floorplan -site $::env(SITE) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Tracks on the cells' grid for the routing layers, the layer's own above
foreach layer $::env(CELL_GRID_LAYERS) {
    make_tracks $layer -x_offset 0 -x_pitch $::env(TRACK_X_PITCH) -y_offset 0 -y_pitch $::env(TRACK_Y_PITCH)
}
foreach layer $::env(UPPER_LAYERS) { make_tracks $layer }

# Macros and pins by the level's own plan
set core_left $margin_x
set core_bottom $margin_y
set core_right [expr {$margin_x + $core_width}]
set core_top [expr {$margin_y + $core_height}]
source flow/$::env(DESIGN)_plan.tcl

# Regions that keep the cells of a unit together (PLACE_REGIONS: name, instance pattern and the
# box in um, for each): the unit's cells stay inside, and other cells may share the box
if {[info exists ::env(PLACE_REGIONS)]} {
    foreach {name pattern x0 y0 x1 y1} $::env(PLACE_REGIONS) {
        set region [odb::dbRegion_create $block $name]
        $region setRegionType INCLUSIVE
        odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
        set group [odb::dbGroup_create $region $name]
        set members 0
        foreach inst [$block getInsts] {
            if {[string match $pattern [$inst getName]]} { $group addInst $inst; incr members }
        }
        if {!$members} { error "region $name: no instance matches $pattern" }
        puts "region $name: $members instances in ($x0 $y0) ($x1 $y1)"
    }
}

lassign $::env(MACRO_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width $::env(ROW_MIN_WIDTH)

report_stage floorplan
save_stage
