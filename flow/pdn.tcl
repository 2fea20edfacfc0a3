# Power grid

# Connect supply pins
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rails and straps
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -pitch 6.48 -spacing 3.12 -offset 0.30
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 12.96 -spacing 6.192 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.288 -pitch 12.5 -spacing 5.962 -offset 9.375 -starts_with POWER

# Power mesh on M8 and M9. The M9 straps repeat every 12.5 um, a quarter of the
# bump pitch, so that every 16 um bump footprint holds one whole strap of each
# rail, centred 3.125 um either side of the bump's centre. The offsets place
# strap centres. Both layers run out to the die edge and the keep-out, so that
# bumps near them keep their straps.
add_pdn_stripe -grid core -layer M8 -width 1.8 -pitch 12.5 -spacing 4.45 -offset 9.375 -starts_with POWER -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.8 -pitch 12.5 -spacing 4.45 -offset 9.375 -starts_with POWER -extend_to_boundary

# Vias. The M6-M7 and M8-M9 cuts are spread, since the default arrays break
# the DRC deck's cut spacing (V6 45 nm, V8 57 nm).
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.12 0.12}

# Macro supply pins run on M4 across each macro: cross them with M5
define_pdn_grid -name macros -macro -cells {fakeram.*} -voltage_domains CORE \
  -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
add_pdn_stripe -grid macros -layer M5 -width 0.12 -pitch 6.48 -spacing 3.12 -offset 1.62
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
