# ---------------------------------------------------------------------------
# scan_ports.sdc  Scan ports on clk
# ---------------------------------------------------------------------------

set scan     [at_mean_arrival clk]
set scan_max [expr {0.5 * $clk_period}]

# Outside shift, scan_en is held low and every scan enable with it, so the
# chains are cut. The scan inputs are then only held from the launch edge,
# since the scan flip-flops' setup arc on SI does not depend on SE.
if {$scan_shift} {
  set scan_in_max $scan_max
} else {
  set scan_in_max 0
}

set_input_delay  {*}$scan -max $scan_max    [get_ports scan_en]
set_input_delay  {*}$scan -max $scan_in_max [get_ports scan_in*]
set_input_delay  {*}$scan -min 0         [get_ports {scan_en scan_in*}]
set_output_delay {*}$scan -max $scan_max [get_ports scan_out*]
set_output_delay {*}$scan -min 0         [get_ports scan_out*]
