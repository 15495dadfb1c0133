# ---------------------------------------------------------------------------
# scan_swap.tcl  Scan flip-flops in place of the top's plain ones
# ---------------------------------------------------------------------------
# Each register is made anew under its own name, on the same nets and in the
# same place, with its scan enable on the net that the banks get, which is
# scan_en qualified by test_mode. Scan inputs stay open until the chains are
# stitched by place.

set block [ord::get_db_block]
set db    [ord::get_db]
set scan_enable [[[$block findInst u_bank_0] findITerm scan_en] getNet]

set swapped  0
set tap_kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> size flavour]} continue

  # TAP registers are not scanned
  set name [$inst getName]
  if {[string match u_tap.* $name]} {
    incr tap_kept
    continue
  }

  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set orient   [$inst getOrient]
  set status   [$inst getPlacementStatus]
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$flavour] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
  }
  [$scan findITerm SE] connect $scan_enable
  if {$status ne "NONE"} {
    $scan setOrient $orient
    $scan setLocation {*}$location
    $scan setPlacementStatus $status
  }
  incr swapped
}

# Registers left out
# No scan flip-flop of the kit has an asynchronous reset or set. The TAP's
# registers and the reset synchronizers use one, so they stay plain; the
# synchronizers' outputs are held inactive in test mode.
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFFASR* $master] && ![string match u_tap.* [$inst getName]]} {
    lappend kept [$inst getName]
  }
}
puts "Swapped $swapped flip-flops for scan flip-flops."
puts "Not scanned: $tap_kept TAP flip-flops without a reset, and every flip-flop with an asynchronous reset."
foreach name [lsort $kept] {
  puts "Not scanned, asynchronous reset: $name"
}
