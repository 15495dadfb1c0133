# ---------------------------------------------------------------------------
# cut_resistance.tcl  Resistance of the via layers for extraction
# ---------------------------------------------------------------------------
# The kit's technology LEF gives its cut layers no resistance, so the
# extraction prices every via at zero. The platform's RC settings hold a
# resistance for each via layer (in kilohms) for the placement estimates;
# this puts the same values, in ohms, on the cut layers of the database,
# where the extraction reads them. A layer that the settings leave out keeps
# what it has.
proc whelk_set_cut_resistance {} {
  set settings [file join $::env(PLATFORM_DIR) setRC.tcl]
  set file [open $settings]
  set text [read $file]
  close $file
  set tech [ord::get_db_tech]
  set count 0
  foreach {line layer kohms} [regexp -all -inline -line \
      {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $text] {
    set cut [$tech findLayer $layer]
    if { $cut == "NULL" } {
      error "cut_resistance: no layer $layer in the technology"
    }
    $cut setResistance [expr { $kohms * 1000.0 }]
    incr count
  }
  if { $count == 0 } {
    error "cut_resistance: no via resistance found in $settings"
  }
  puts "cut_resistance: $count via layers from the platform's RC settings"
}
whelk_set_cut_resistance
