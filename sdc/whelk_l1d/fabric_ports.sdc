# ---------------------------------------------------------------------------
# fabric_ports.sdc  AHB-Lite slave and fabric reset ports
# ---------------------------------------------------------------------------
# The mode file sets fabric_clock (hclk, or clk in test mode, when the clock
# mux runs the fabric flops from clk), fabric_period and ahb_share.

set fabric  [at_mean_arrival $fabric_clock]
set ahb_max [expr {$ahb_share * $fabric_period}]

# Bus
set ahb_in  [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_out [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_input_delay  {*}$fabric -max $ahb_max $ahb_in
set_input_delay  {*}$fabric -min 0        $ahb_in
set_output_delay {*}$fabric -max $ahb_max $ahb_out
set_output_delay {*}$fabric -min 0        $ahb_out

# Bus reset, which AHB-Lite releases in step with hclk
set_input_delay  {*}$fabric -max [expr {0.5 * $fabric_period}] [get_ports hresetn]
set_input_delay  {*}$fabric -min 0                             [get_ports hresetn]
