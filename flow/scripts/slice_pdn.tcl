# ==============================================================================
# slice_pdn.tcl : rmc_slice power grid, pins on M6
# ==============================================================================

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Cell grid
# ------------------------------------------------------------------------------
# The M6 straps are the block's supply pins, so the top can drop onto them
# from M7 anywhere over the slice.
define_pdn_grid -name slice -voltage_domains CORE -pins M6
add_pdn_stripe -grid slice -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid slice -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid slice -layers {M1 M2}
add_pdn_connect -grid slice -layers {M2 M5}
add_pdn_connect -grid slice -layers {M5 M6}

# ------------------------------------------------------------------------------
# SRAM grid
# ------------------------------------------------------------------------------
# The fakeram supply pins are M4 bars across the whole macro: M5 straps over
# each macro pick them up and meet the cell grid's M6 straps.
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)
define_pdn_grid -name sram -macro -cells fakeram_256x128 -voltage_domains CORE \
  -halo [list $halo_x $halo_y $halo_x $halo_y]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.35
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
