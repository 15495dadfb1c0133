# ---------------------------------------------------------------------------
# fabric_mux.sdc  Clocks behind the fabric clock mux
# ---------------------------------------------------------------------------
# test_mode selects clk for the fabric flops. Both clocks on the mux output
# need a generated clock each, and two on one pin stop the tree builder, so
# they are made only once the tree is built.

set fabric_select [get_pins {u_fabric.u_clk_mux.u_select_inv/A u_fabric.u_clk_mux.u_mux/B2}]
set fabric_mux    [get_pins {u_fabric.u_clk_mux.u_mux/Y}]

if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
  # Until the tree is built the mux passes hclk alone, so that no fabric flop sees both clocks as one domain
  set_case_analysis 0 $fabric_select
} else {
  unset_case_analysis $fabric_select

  # Fabric clock in operation, from hclk at the mux
  create_generated_clock -name hclk_fabric -source [get_ports hclk] -master_clock hclk -combinational $fabric_mux

  # Fabric clock in test mode, from clk at the mux
  create_generated_clock -name clk_fabric -source [get_ports clk] -master_clock clk -combinational -add $fabric_mux

  set_clock_uncertainty -setup 27 [get_clocks {hclk_fabric clk_fabric}]
  set_clock_uncertainty -hold  8  [get_clocks {hclk_fabric clk_fabric}]

  # The mux passes one clock at a time, and the AHB ports on hclk meet the fabric flops only while they run from hclk
  set_clock_groups -logically_exclusive -group {hclk hclk_fabric} -group clk_fabric

  # Handshakes between the core and the running fabric clock, one core period, trees left out
  set_max_delay 909 -ignore_clock_latency -from [get_clocks hclk_fabric] -to [get_clocks clk]

  # Into the core the handshake decides when a word is taken, so no hold check
  set_false_path -hold -from [get_clocks hclk_fabric] -to [get_clocks clk]

  # Status and acknowledge into the running fabric clock, one core period, trees left out
  set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk_fabric]

  # Into the fabric the handshake decides when a word is taken, so no hold check
  set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk_fabric]

  # test_mode into the fabric reset logic, static while the fabric clock runs: one fabric period
  set_max_delay 2500 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks hclk_fabric]

  # test_mode into the fabric reset logic in test mode, static while clk runs: one core period
  set_max_delay 909 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk_fabric]

  # test_mode is static while the fabric clock runs, so no hold check
  set_false_path -hold -from [get_clocks tck] -to [get_clocks {hclk_fabric clk_fabric}]
}
