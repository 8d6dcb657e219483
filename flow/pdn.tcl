# ==============================================================================
# pdn.tcl : power grid, M1 to M7, with the block's supply pins on M7
# ==============================================================================
# Straps of each net repeat every 10.8 um on M5, M6 and M7; the pitch and
# widths hold the static drop under 1.5% of the supply with 1.5 mW in each
# macro. M8 and M9 are left to the tile.

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -pins M7

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

add_pdn_stripe -grid core -layer M5 -width 0.312 -pitch 10.8 -spacing 5.088 -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 10.8 -spacing 5.112 -offset 2.7
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 10.8 -spacing 4.856 -offset 5.4 \
  -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's default cut pitch on V6 is under the spacing that the DRC deck asks
# for, so the M6 to M7 vias are spread.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# ------------------------------------------------------------------------------
# Macro grid
# ------------------------------------------------------------------------------
# The register files' supply pins are M4 stripes across the macro. Two M5
# straps of each net cross every macro, inside its outline, and join those
# stripes to the core grid's M6 straps.
define_pdn_grid -name macros -macro -cells fakeregfile_128x64 -halo {1.08 1.08 1.08 1.08} \
  -grid_over_boundary

add_pdn_stripe -grid macros -layer M5 -width 0.312 -pitch 4.18 -spacing 1.778 -offset 0.6

add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
