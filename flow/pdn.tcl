# Power grid

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid, M9 straps as block pins
# Strap pitches hold the static drop near 8 mV of the 18.9 mV limit, for 150 mW of cells placed at
# 43% density (21 uA/um2): rails 0.5, rail vias 1.4, M5 0.8, M5-M6 vias 0.9, M6 2.2, M6-M7 vias 0.5,
# M7 0.6, M8 0.4. M5 is at 2.7 um because the vias from the 18 nm rails dominate at a wider pitch.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 4.0

# Connect the core layers
# Vias between M6 and M7 and between M8 and M9 need wider cut pitches than pdngen picks, or the
# V6 spacing rule and the GDS check fail.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grid
# The core M5 straps run over the macros, whose obstructions stop at M4, and land on their M4 supply pins.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeram_256x64} \
  -halo "$::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)"
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
