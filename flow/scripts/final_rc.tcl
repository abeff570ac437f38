# ==============================================================================
# final_rc.tcl : resistance of the M8 and M9 straps
# ==============================================================================

# The platform gives M8 and M9 no resistance, which stops the drop analysis.
# Values are those of the extraction rules. Only supply straps run there,
# so their capacitance is left negligible.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
