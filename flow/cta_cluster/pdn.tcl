# ==============================================================================
# pdn.tcl
# Cluster power grid and tile supply connection
# ==============================================================================

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# The strips and channels repeat the tile's grid: M1 and M2 rails, M5 and M6
# straps. The M8 and M9 mesh spans the whole core, over the tiles too, whose
# abstracts block only M1 to M6. Its supply pins are on M9.
lassign $::env(M5_STRAPS) m5_width m5_spacing m5_pitch m5_offset
lassign $::env(M6_STRAPS) m6_width m6_spacing m6_pitch m6_offset
lassign $::env(M8_STRAPS) m8_width m8_spacing m8_pitch m8_offset
lassign $::env(M9_STRAPS) m9_width m9_spacing m9_pitch m9_offset

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing \
  -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing \
  -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing \
  -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing \
  -pitch $m9_pitch -offset $m9_offset

# M6 and M8 both run east-west, so the strips reach the mesh by via stacks
# from the M5 straps. The M8 to M9 cuts are spread to 0.114 um, which the
# deck's spacing needs.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M5 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------------------
# Tiles
# ------------------------------------------------------------------------------

# Each tile's M6 supply pins join the M9 straps above them by via stacks.
define_pdn_grid -name tile -voltage_domains CORE -macro -cells cta_tile
add_pdn_connect -grid tile -layers {M6 M9}
