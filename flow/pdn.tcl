read_db $::env(BUILD_DIR)/scan_replace.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M4 and M6 carry the crossbar, so the grid has no straps there. The M9 straps are the block's supply pins.
set rail $::env(PDN_RAIL_PITCH_UM)
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $::env(PDN_M5_WIDTH_UM) -spacing 0.072 \
  -pitch $::env(PDN_M5_PITCH_UM) -offset [expr {$::env(PDN_M5_PITCH_UM) / 2}]
# The M8 straps are narrow and dense. The stacked vias from M5 give M6 pads as tall as an M8 strap,
# and M6 may be at most 0.64 um tall, while the M5 straps' drop grows with the square of the distance
# between M8 straps.
set m8_pitch $::env(PDN_M8_PITCH_UM)
set m8_width $::env(PDN_M8_WIDTH_UM)
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing [expr {$m8_pitch / 2 - $m8_width}] \
  -pitch $m8_pitch -offset 2.0
# The M9 straps, which are the supply pins, are spread evenly and reach both ends of the macro row.
set m9_pitch $::env(PDN_M9_PITCH_UM)
set m9_width $::env(PDN_M9_WIDTH_UM)
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$m9_pitch / 2 - $m9_width}] \
  -pitch $m9_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# Stacked vias from M5 to M8 pass V6, whose cuts need a wider pitch than pdngen's default.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# MACRO GRID
# M5 straps cross the macros' M4 supply stripes and reach the M8 mesh above. The core straps stop at
# the macros' halo, which is narrow on the south side, so that they reach the top row below the macros.
set halo $::env(MACRO_HALO_UM)
define_pdn_grid -name macro -voltage_domains CORE -macro -cells $::env(MACRO_NAME) \
  -halo [list $halo $::env(PDN_MACRO_SOUTH_HALO_UM) $halo $halo]
add_pdn_stripe -grid macro -layer M5 -width $::env(PDN_M5_WIDTH_UM) -spacing 0.072 \
  -pitch $::env(PDN_MACRO_M5_PITCH_UM) -offset 0.6
add_pdn_connect -grid macro -layers {M4 M5}
add_pdn_connect -grid macro -layers {M5 M8} -cut_pitch {0.08 0.08}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(BUILD_DIR)/pdn.odb
