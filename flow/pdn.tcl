# Power grid

# Strap pitches, from the 3% static drop budget (21 mV of 0.7 V on each rail)
#
# Load: 16 banks at 1.5 mW and 3 register files at 2.0 mW give 30 mW, and we
# take 35 mW for the logic until the workload run gives a figure, so the
# grid carries about 93 mA. The logic draws about 50 mA over 24,000 um2 of
# rows, 2.1 uA/um2, which we double for flop clusters.
#
#   layer     width  pitch  resistance       drop
#   M1 || M2  0.018  rows   28 ohm/um        j r P^2 / 8 with j = 2.2 uA/um, P = 10.8: 0.9 mV
#   M5        0.12   10.8   3.8 ohm/um       44 uA/um over 10.8 um spans: 2.4 mV
#   M6        0.288  10.8   1.3 ohm/um       44 uA/um over 21.6 um spans: 3.4 mV
#   M8, M9    1.6    21.6   0.25 ohm/um      pins along every M9 strap: under 1 mV
#
# Run r05 measured 62 mW in the macros (5.5 mW in each register file) and
# 34 mW in the logic, and a drop of 30 mV on VSS at the register files, so
# M7 now has twice the pitch of M9 (see the settings).
#
# That is about 8 mV for the logic. A bank takes 2.1 mA through the eight
# macro straps that cross it, well under 1 mV more. The rest of the budget is
# left for the logic figure, which is only an estimate here.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch \
  -spacing [expr {$m5_pitch / 2 - $m5_width}] -offset [expr {$m5_pitch / 4}]
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_pitch \
  -spacing [expr {$m6_pitch / 2 - $m6_width}] -offset [expr {$m6_pitch / 4}]
# M7 straps lie under the M9 straps and halfway between them, so that each
# via level gets its own array. A stack straight from M6 to M9 leaves M7 pads
# as wide as an M9 strap, over the M7 width limit of 0.64 um.
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch \
  -spacing [expr {$m7_pitch / 2 - $m7_width}] -offset [expr {$m9_pitch / 4 + ($m9_width - $m7_width) / 2}]
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch \
  -spacing [expr {$m8_pitch / 2 - $m8_width}] -offset [expr {$m8_pitch / 4}]
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch \
  -spacing [expr {$m9_pitch / 2 - $m9_width}] -offset [expr {$m9_pitch / 4}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The kit's default via arrays above M6 break the deck's cut spacing (V6
# cuts 45 nm apart), so each level gets its own cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $v6_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $v8_cut_pitch

# Macro grid
# Dense M5 straps over every bank and register file reach their M4 supply
# pins, whatever the core pitch leaves over a narrow macro.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid macros -layer M5 -width $macro_m5_width -pitch $macro_m5_pitch \
  -spacing [expr {$macro_m5_pitch / 2 - $macro_m5_width}] -offset [expr {$macro_m5_pitch / 4}]
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
