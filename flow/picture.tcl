# Picture of a stage's DEF, drawn by OpenROAD's viewer

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
read_def $::env(IN)

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set die [$block getDieArea]
set die_box [list [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]

set blocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend blocks $inst }
}

# Wires left out
# Only the copy in memory loses them. The viewer draws a port only while its kind of net is shown,
# so this is how the ports can be seen without the routing.
if {![setting PICTURE_ROUTING 1]} {
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
}

# Area drawn: the die, a given area, or the die below the lowest instance of a given block plus a
# little of that block
lassign [setting PICTURE_AREA $die_box] x0 y0 x1 y1
set below_master [setting PICTURE_BELOW {}]
if {$below_master ne ""} {
    set lowest {}
    foreach inst $blocks {
        if {[[$inst getMaster] getName] ne $below_master} continue
        set bottom [expr {[[$inst getBBox] yMin] / $dbu}]
        if {$lowest eq "" || $bottom < $lowest} { set lowest $bottom }
    }
    if {$lowest eq ""} { error "PICTURE_BELOW names $below_master, which has no instance" }
    set y1 [expr {$lowest + 20}]
}

# Room around the area: the viewer draws port markers about 2% of the picture's width long, where it
# shows signal nets, and below them go the die's width and the legend
set marker_share [expr {[lsearch -regexp $::env(PICTURE_NETS) {^(Signal|Clock)$}] >= 0 ? 0.022 : 0.005}]
if {[info exists ::env(PICTURE_RESOLUTION)]} {
    set pixels_per_um [expr {1.0 / $::env(PICTURE_RESOLUTION)}]
    set marker [expr {$marker_share * ($x1 - $x0) * $pixels_per_um}]
} else {
    set marker [expr {$marker_share * $::env(PICTURE_WIDTH)}]
    set pixels_per_um [expr {($::env(PICTURE_WIDTH) - 2 * $marker) / ($x1 - $x0)}]
}
set label_size [setting PICTURE_LABEL_SIZE 12]
set ruler_y [expr {$y0 - ($marker + 2 * $label_size) / $pixels_per_um}]
set legend_y [expr {$y0 - ($marker + 4.5 * $label_size) / $pixels_per_um}]
set bottom [expr {([llength [setting PICTURE_GROUPS {}]] ? $legend_y : $ruler_y) - 1.5 * $label_size / $pixels_per_um}]
set frame [list [expr {$x0 - $marker / $pixels_per_um}] $bottom [expr {$x1 + $marker / $pixels_per_um}] [expr {$y1 + $marker / $pixels_per_um}]]

# Name of a block instance without its hierarchy: the instance itself, or for an SRAM wrapper's
# u_macro the wrapper, with the index of the generate block it stands in
proc short_name {name} {
    set parts [lsearch -all -inline -not -exact [split [string map {\\ ""} $name] .] u_macro]
    set short [regsub {^u_} [lindex $parts end] ""]
    if {[regexp {\[([0-9]+)\]$} [lindex $parts end-1] -> index]} { append short "\[$index\]" }
    return $short
}

gui::show {
    gui::set_display_controls "Layers/*" visible false
    foreach layer $::env(PICTURE_LAYERS) { gui::set_display_controls "Layers/$layer" visible true }
    gui::set_display_controls "Nets/*" visible false
    foreach kind $::env(PICTURE_NETS) { gui::set_display_controls "Nets/$kind" visible true }
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/Names" visible false
    gui::set_display_controls "Misc/Scale bar" visible true

    # Faint layers
    # A colour of eight digits is #RRGGBBAA here, so the last two set how much of the layer shows.
    foreach {layer color} [setting PICTURE_FAINT {}] {
        gui::set_display_controls "Layers/$layer" color $color
    }

    # Blocks as outlines, so that the cells and rows next to them show
    if {![setting PICTURE_BLOCK_SHAPES 1]} {
        gui::set_display_controls "Misc/Instances/Pins" visible false
        gui::set_display_controls "Misc/Instances/Blockages" visible false
    }

    # Instance groups, each in one of the viewer's eight highlight colours
    set groups [setting PICTURE_GROUPS {}]
    set group_colors {#00ff00 #ffff00 #00ffff #ff00ff #ff0000 #008000 #800080 #0000ff}
    if {[llength $groups] > 2 * [llength $group_colors]} { error "PICTURE_GROUPS names more groups than there are colours" }
    set index 0
    foreach {label pattern} $groups {
        set count 0
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock] || ![regexp -- $pattern [$inst getName]]} continue
            gui::highlight_inst [$inst getName] $index
            incr count
        }
        if {$count == 0} { error "picture group $label ($pattern) matches no instance" }
        puts "picture group $label: $count instances"
        incr index
    }

    # Block names, each shrunk or split at its underscores to fit across its block
    if {[setting PICTURE_LABELS 1]} {
        foreach inst $blocks {
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}]
            set y [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]
            set width [expr {[$box getDX] / $dbu * $pixels_per_um}]
            set lines [list [short_name [$inst getName]]]
            if {0.66 * $label_size * [string length [lindex $lines 0]] > 0.8 * $width} { set lines [split [lindex $lines 0] _] }
            set longest [tcl::mathfunc::max {*}[lmap line $lines { string length $line }]]
            set size [expr {min($label_size, int(0.8 * $width / (0.66 * $longest)))}]

            # The viewer's labels hold one line each
            set line_height [expr {1.3 * $size / $pixels_per_um}]
            set y [expr {$y + ([llength $lines] - 1) * $line_height / 2}]
            foreach line $lines {
                gui::add_label $x $y $line center white $size
                set y [expr {$y - $line_height}]
            }
        }
    }

    # Die width under the port markers, where the area spans the die
    lassign $die_box die_x0 die_y0 die_x1 die_y1
    if {$x0 <= $die_x0 && $x1 >= $die_x1} {
        gui::add_ruler $die_x0 $ruler_y $die_x1 $ruler_y "die width (um)" die_width
    }

    # Legend
    set x $x0
    set index 0
    foreach {label pattern} $groups {
        gui::add_label $x $legend_y $label "left center" [lindex $group_colors $index] $label_size
        set x [expr {$x + ($x1 - $x0) / ([llength $groups] / 2)}]
        incr index
    }

    if {[info exists ::env(PICTURE_RESOLUTION)]} {
        save_image -area $frame -resolution $::env(PICTURE_RESOLUTION) $::env(OUT)
    } else {
        save_image -area $frame -width $::env(PICTURE_WIDTH) $::env(OUT)
    }
} false
