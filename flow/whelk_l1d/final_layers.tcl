# ---------------------------------------------------------------------------
# final_layers.tcl  Resistance of the supply layers M8 and M9
# ---------------------------------------------------------------------------
# The platform gives M8 and M9 no resistance, which stops the drop analysis
# of the final report. These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The vias get their resistance for the final extraction too, as in the
# hold repair on the routed wires.
source [file join [file dirname [file normalize [info script]]] cut_resistance.tcl]
