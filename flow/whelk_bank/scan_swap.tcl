# ---------------------------------------------------------------------------
# scan_swap.tcl  Scan flip-flops in place of the plain ones
# ---------------------------------------------------------------------------
# The kit's scan flip-flop has more pins than the plain one, so each register
# is made anew under its own name, on the same nets, with its scan enable on
# scan_en. Scan inputs stay open until the chains are stitched by place.

set block [ord::get_db_block]
set db    [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> size flavour] } continue

  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$flavour] $name]
  dict for {pin net} $nets {
    if { $net ne "NULL" } { [$scan findITerm $pin] connect $net }
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}
puts "Swapped $swapped flip-flops for scan flip-flops."
