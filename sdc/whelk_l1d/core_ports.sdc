# ---------------------------------------------------------------------------
# core_ports.sdc  Load-store, L2 and core reset ports on clk
# ---------------------------------------------------------------------------
# The mode file sets ls_share, the load-store ports' part of the period.

set core    [at_mean_arrival clk]
set ls_max  [expr {$ls_share * $clk_period}]
set l2_max  [expr {0.5 * $clk_period}]

# Load-store requests and responses
set ls_in  [get_ports {ls0_req_valid ls0_req_addr* ls0_req_pc* ls0_req_id* ls0_req_op* ls0_req_data* ls0_req_be*
                       ls1_req_valid ls1_req_addr* ls1_req_pc* ls1_req_id* ls1_req_op* ls1_req_data* ls1_req_be*}]
set ls_out [get_ports {ls0_req_ready ls0_rsp_* ls1_req_ready ls1_rsp_*}]
set_input_delay  {*}$core -max $ls_max $ls_in
set_input_delay  {*}$core -min 0       $ls_in
set_output_delay {*}$core -max $ls_max $ls_out
set_output_delay {*}$core -min 0       $ls_out

# L2 miss and fill ports and link status
set l2_in  [get_ports {l2_miss_credit l2_fill_valid l2_fill_tag* l2_fill_sector* l2_fill_data*}]
set l2_out [get_ports {l2_miss_valid l2_miss_write l2_miss_addr* l2_miss_sectors* l2_miss_data* l2_miss_be* l2_miss_tag*
                       l2_fill_credit l2_link_up}]
set_input_delay  {*}$core -max $l2_max $l2_in
set_input_delay  {*}$core -min 0       $l2_in
set_output_delay {*}$core -max $l2_max $l2_out
set_output_delay {*}$core -min 0       $l2_out

# Core reset, released in step with clk by the unit's reset control
set_input_delay  {*}$core -max [expr {0.5 * $clk_period}] [get_ports rst_n]
set_input_delay  {*}$core -min 0                          [get_ports rst_n]
