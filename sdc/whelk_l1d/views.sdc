# ---------------------------------------------------------------------------
# views.sdc  Constraints for the timing views of whelk_l1d
# ---------------------------------------------------------------------------
# The clocks alone: the compute unit's own drivers, loads and derates apply
# to the arcs, so none of them may be counted into the views. Note that a
# derate there scales the clock-to-output arcs but leaves the inputs' setup
# and hold checks as they are. The on-chip-variation views therefore add the
# sign-off modes' derates to these clocks (flow/whelk_l1d/views.tcl), which
# changes their setup and hold arcs alone.
# test_mode, scan_en and bist_active stay free, so the views hold the arcs of
# every mode. The fabric flops therefore carry arcs on hclk and, through the
# clock mux, on clk as well.
set clk_period 909
source sdc/whelk_l1d/clk.sdc
source sdc/whelk_l1d/hclk.sdc
source sdc/whelk_l1d/tck.sdc
