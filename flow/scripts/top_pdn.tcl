# ==============================================================================
# top_pdn.tcl : calella_rmc power grid, straps on M8 and M9
# ==============================================================================

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Top grid
# ------------------------------------------------------------------------------
# Rails and M5-M6 straps serve the spine and channel cells. M7 crosses the
# slices and lands on their M6 straps, and M8-M9 carry the supply. Straps
# that run the whole die on M8 and M9 need 1 um between them.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54  -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54  -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4   -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4   -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8  -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6   -spacing 1.0   -pitch 21.6  -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 1.6   -spacing 1.0   -pitch 21.6  -offset 4.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# pdngen's own V6 and V8 arrays break the kit's cut spacing
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------------------
# Slices
# ------------------------------------------------------------------------------
define_pdn_grid -name slices -macro -cells rmc_slice -voltage_domains CORE
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

# ------------------------------------------------------------------------------
# SRAMs
# ------------------------------------------------------------------------------
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)
define_pdn_grid -name sram -macro -cells {fakeram_256x64 fakeram7_2048x39} \
  -voltage_domains CORE -halo [list $halo_x $halo_y $halo_x $halo_y]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.35
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
