# ---------------------------------------------------------------------------
# abstract.tcl  LEF abstract of the bank for the top
# ---------------------------------------------------------------------------
read_db $::env(LAYOUT_ODB)
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
