# ---------------------------------------------------------------------------
# scan_ports.sdc  Scan ports on clk
# ---------------------------------------------------------------------------

set scan     [at_mean_arrival clk]
set scan_max [expr {0.5 * $clk_period}]

set_input_delay  {*}$scan -max $scan_max [get_ports {scan_en scan_in*}]
set_input_delay  {*}$scan -min 0         [get_ports {scan_en scan_in*}]
set_output_delay {*}$scan -max $scan_max [get_ports scan_out*]
set_output_delay {*}$scan -min 0         [get_ports scan_out*]
