# ---------------------------------------------------------------------------
# picture.tcl  Picture of a bank layout from its DEF
# ---------------------------------------------------------------------------
foreach lef $::env(LAYOUT_LEF) { read_lef $lef }
read_def $::env(LAYOUT_DEF)

# The viewer draws nothing without an area given in microns.
set die [[ord::get_db_block] getDieArea]
set area [lmap edge {xMin yMin xMax yMax} { ord::dbu_to_microns [$die $edge] }]

gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -area $area -width 1600 $::env(LAYOUT_PICTURE)
