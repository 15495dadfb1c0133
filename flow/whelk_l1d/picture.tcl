# ---------------------------------------------------------------------------
# picture.tcl  Picture of a top layout from its DEF
# ---------------------------------------------------------------------------
foreach lef $::env(LAYOUT_LEF) { read_lef $lef }
read_def $::env(LAYOUT_DEF)

# Cells are below a pixel at this scale, so their density is drawn instead.
# The supply mesh is left out, as it would cover everything.
save_image -width 1600 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {{Heat Maps/Placement Density} true} \
  $::env(LAYOUT_PICTURE)
