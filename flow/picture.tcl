# Picture of a stage's DEF, drawn by OpenROAD's viewer

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
read_def $::env(IN)

gui::show {
    gui::set_display_controls "Layers/*" visible false
    foreach layer $::env(PICTURE_LAYERS) { gui::set_display_controls "Layers/$layer" visible true }
    gui::set_display_controls "Nets/*" visible false
    foreach kind $::env(PICTURE_NETS) { gui::set_display_controls "Nets/$kind" visible true }
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/Names" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    save_image -width $::env(PICTURE_WIDTH) $::env(OUT)
} false
