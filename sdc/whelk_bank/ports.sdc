# ---------------------------------------------------------------------------
# ports.sdc  Port budgets of the bank by interface
# ---------------------------------------------------------------------------
# Every bank signal is registered in the top on the spine beside the bank, on
# the bank's own clock branch, so each crossing is one register-to-register
# path with one segment on each side of the pin. The two segments are alike
# (a register, up to 60 um of wire and a buffer), so each side gets half the
# period: ports are due at 50% outside the bank, inputs and outputs alike.
# rsp_ready is the exception: the top's merge stage derives it from its
# round-robin grant, which takes 60% of the period and leaves the bank 40%.

source /opt/signoff/sdc.tcl

set outside [at_mean_arrival clk]
set half    [expr {0.5 * $clock_period}]
set late    [expr {0.6 * $clock_period}]

# Request from the crossbar
set request_in [get_ports {req_valid req_port req_line* req_sector* req_pc* req_id* req_op* req_data* req_be* req_whole req_err}]
set_input_delay  {*}$outside -max $half $request_in
set_input_delay  {*}$outside -min 0     $request_in
set_output_delay {*}$outside -max $half [get_ports req_credit]
set_output_delay {*}$outside -min 0     [get_ports req_credit]

# Response to the merge stage
set response_out [get_ports {rsp_valid rsp_port rsp_id* rsp_op* rsp_err rsp_data*}]
set_output_delay {*}$outside -max $half $response_out
set_output_delay {*}$outside -min 0     $response_out
set_input_delay  {*}$outside -max $late [get_ports rsp_ready]
set_input_delay  {*}$outside -min 0     [get_ports rsp_ready]

# Miss message to the bus stop
set miss_out [get_ports {miss_valid miss_write miss_line* miss_sectors* miss_data* miss_be* miss_slot*}]
set_output_delay {*}$outside -max $half $miss_out
set_output_delay {*}$outside -min 0     $miss_out
set_input_delay  {*}$outside -max $half [get_ports miss_ready]
set_input_delay  {*}$outside -min 0     [get_ports miss_ready]

# Fill from the router
set fill_in [get_ports {fill_valid fill_slot* fill_sector* fill_data*}]
set_input_delay  {*}$outside -max $half $fill_in
set_input_delay  {*}$outside -min 0     $fill_in
set_output_delay {*}$outside -max $half [get_ports fill_credit]
set_output_delay {*}$outside -min 0     [get_ports fill_credit]

# Eviction record to the arbiter
set evict_out [get_ports {evict_valid evict_pc* evict_mask*}]
set_output_delay {*}$outside -max $half $evict_out
set_output_delay {*}$outside -min 0     $evict_out
set_input_delay  {*}$outside -max $half [get_ports evict_credit]
set_input_delay  {*}$outside -min 0     [get_ports evict_credit]

# Configuration, status and reset
set control_in [get_ports {cfg_enable rst_n}]
set_input_delay  {*}$outside -max $half $control_in
set_input_delay  {*}$outside -min 0     $control_in
set status_out [get_ports {idle clearing}]
set_output_delay {*}$outside -max $half $status_out
set_output_delay {*}$outside -min 0     $status_out

# Memory test
set bist_in [get_ports {bist_active bist_op* bist_addr* bist_data bist_clear}]
set_input_delay  {*}$outside -max $half $bist_in
set_input_delay  {*}$outside -min 0     $bist_in
set bist_out [get_ports {bist_fail*}]
set_output_delay {*}$outside -max $half $bist_out
set_output_delay {*}$outside -min 0     $bist_out

# Scan
set scan_in [get_ports {scan_en scan_in*}]
set_input_delay  {*}$outside -max $half $scan_in
set_input_delay  {*}$outside -min 0     $scan_in
set_output_delay {*}$outside -max $half [get_ports scan_out*]
set_output_delay {*}$outside -min 0     [get_ports scan_out*]
