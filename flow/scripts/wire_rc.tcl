# ==============================================================================
# wire_rc.tcl : layer RC with clock wires estimated on M5
# ==============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's clock estimate (51 ohm/um) is that of a thin layer. Trunks
# run on M5 and above at about 19 ohm/um.
set_wire_rc -clock -layer M5
