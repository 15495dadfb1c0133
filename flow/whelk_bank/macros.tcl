# ---------------------------------------------------------------------------
# macros.tcl  Placement of the bank's data and tag macros
# ---------------------------------------------------------------------------
# The data macros stand in a row along the north edge, far from the spine,
# as two pairs whose pin edges face each other across a channel for the
# write-data and read-capture registers. The tag macros stand near the spine
# edge in two facing pairs, with the tag compare between them. Pins of a
# fakeram lie on its west edge in R0, so MY turns them east.

set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set middle  [expr { ($core_x0 + $core_x1) / 2 }]

# Macros of one master, in the order of their names
proc macros_of { master } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq $master } { lappend found [$inst getName] }
  }
  lsort -dictionary $found
}

# Two facing pairs in a row: x of the first macro, width, channel and gap
proc place_pairs { names x y width channel gap } {
  set orientations {MY R0 MY R0}
  set steps [list [expr { $width + $channel }] [expr { $width + $gap }] [expr { $width + $channel }] 0]
  foreach name $names orientation $orientations step $steps {
    # Site in x, M4 track in y, so that the macro pins sit on tracks
    set x [expr { round($x / 0.054) * 0.054 }]
    set y [expr { round($y / 0.048) * 0.048 }]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    set x [expr { $x + $step }]
  }
}

# Data macros
set data [macros_of fakeram_256x128]
if { [llength $data] != 4 } { utl::error FLW 911 "Expected 4 fakeram_256x128, found [llength $data]." }
set data_width   16.72
set data_height  84.0
set data_channel 12.0
set data_gap     4.0
set data_row     [expr { 4 * $data_width + 2 * $data_channel + $data_gap }]
set data_y       [expr { $core_y1 - 1.0 - $data_height }]
place_pairs $data [expr { $middle - $data_row / 2 }] $data_y $data_width $data_channel $data_gap

# Tag macros
# The row stands 8 um above the core's edge. At 3 um the port buffers and the
# nets of the pins below the tags were squeezed into seven rows, and global
# routing overflowed there by 545 horizontal tracks.
set tags [macros_of fakeram_32x46]
if { [llength $tags] != 4 } { utl::error FLW 912 "Expected 4 fakeram_32x46, found [llength $tags]." }
set tag_width   6.08
set tag_channel 8.0
set tag_gap     20.0
set tag_row     [expr { 4 * $tag_width + 2 * $tag_channel + $tag_gap }]
set tag_y       [expr { $core_y0 + 8.0 }]
place_pairs $tags [expr { $middle - $tag_row / 2 }] $tag_y $tag_width $tag_channel $tag_gap

# Keep-out around each macro, matching the rows that the taps cut
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set halo_x [ord::microns_to_dbu $halo_x]
set halo_y [ord::microns_to_dbu $halo_y]
foreach name [concat $data $tags] {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst $halo_x $halo_y $halo_x $halo_y
}
