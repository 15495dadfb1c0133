# ---------------------------------------------------------------------------
# slow_tree.sdc  Bank functional mode with a slow, uneven clock tree
# ---------------------------------------------------------------------------
source sdc/whelk_bank/func.sdc

# Late clock cells four times slower stand in for a tree that is too deep.
set_timing_derate -late 4.0 -clock -cell_delay
