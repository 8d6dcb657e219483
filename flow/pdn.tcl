# ==============================================================================
# pdn.tcl : power grid, M1 to M7, with the block's supply pins on M7
# ==============================================================================
# Straps of each net repeat every 5.4 um on M5, M6 and M7. M8 and M9 are
# left to the tile, which feeds the block on its M7 straps.
#
# The macros draw most of the current: the sign-off command's power estimate
# gives each register file about 8 mW, 11.4 mA at 0.7 V. With M6 and M7 at a
# 10.8 um pitch every macro dropped 2.4% and the two at each end of a row
# 4.6% (run R05), almost all of it on the way from the macro's M5 straps
# along M6 to the nearest M7 strap and through the vias between them. At half
# the pitch each macro has twice the M6 straps and vias, the nearest M7 strap
# is at most 2.7 um away, and one lies over each end macro.
#
# The rows within the halo of a macro row are cut to the channels between
# macros, and with M5 at 10.8 um such a stub of 11 um met one strap of each
# net: its far cells dropped up to 2.9% through the M1 and M2 rails (run
# R05, after the change above). At 5.4 um each stub meets two of each.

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

add_pdn_stripe -grid core -layer M5 -width 0.312 -pitch 5.4 -spacing 2.388 -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 5.4 -spacing 2.412 -offset 1.35
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 5.4 -spacing 2.156 -offset 2.7 \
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
