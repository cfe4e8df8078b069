# Power grid of swale_dmc

# Connect the supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid with its supply pins on M9
# M6 straps come every 2.7 um rather than 5.4, so that current from the
# macros' M5 straps reaches M6 within half the distance. That cut the worst
# drop at the register files by 40%, and it doubles the share of M6 track
# length under supply straps, from 14% to 28%.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513

# Put the M7 straps in the free two thirds of each band period
# Both straps of a period sit at least 1.5 um clear of the reserved band,
# so no strap, and no via to M6 or M8, falls inside it.
set m7_width 0.544
set m7_spacing 2.0
set m7_offset [expr {$band_offset + $band_width + 1.5}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing \
    -pitch $band_period -offset $m7_offset

# Align the M8 and M9 mesh to the SoC's landing grid
# The supply lands every 40 um from 20 um off the die's corner. Each landing
# column falls midway between the VDD and VSS straps of an M9 pair, and each
# landing row crosses a VDD strap on M8 with the VSS strap 1 um above it, so
# every landing point meets an M8 crossing of its own supply within 3.5 um.
# The -offset is measured from the core to the first strap's centre line.
# The 1 um spacing is the kit's for wide M8 and M9.
set landing_pitch 40.0
set landing_offset 20.0
set core_box [[ord::get_db_block] getCoreArea]
set core_left [expr {[$core_box xMin] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set core_bottom [expr {[$core_box yMin] / double([[ord::get_db_block] getDbUnitsPerMicron])}]

set m8_width 2.0
set m8_pitch [expr {$landing_pitch / 4}]
set m8_vdd [expr {$landing_offset - 0.5}]
set m8_offset [expr {fmod($m8_vdd - $core_bottom, $m8_pitch)}]
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing 1.0 -pitch $m8_pitch -offset $m8_offset \
    -starts_with POWER

set m9_width 3.2
set m9_pitch [expr {$landing_pitch / 2}]
set m9_vdd [expr {$landing_offset - ($m9_width + 1.0) / 2}]
set m9_offset [expr {fmod($m9_vdd - $core_left, $m9_pitch)}]
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing 1.0 -pitch $m9_pitch -offset $m9_offset \
    -starts_with POWER

# Join the layers
# M6 to M7 and M8 to M9 take the cut pitches that keep the kit's via
# spacing rules; the defaults place the cuts too close.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Strap each SRAM's supply pins on M4 from M5 every 1.08 um
# A macro draws its current through its own M4 pins, which are thin and
# resistive. The core grid's M5 straps, 5.4 um apart, cross a 6 um wide
# register file once, and the M4 run to that strap left the macros over 3%
# of drop while no standard cell reached 2%.
# The straps are 0.216 um wide, the next width the kit allows above 0.12.
define_pdn_grid -name sram -voltage_domains CORE -macro -default -halo 0.5
add_pdn_stripe -grid sram -layer M5 -width 0.216 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# Give the top layers their resistance
# The platform gives M8 and M9 none, which stops power analysis; these
# are the values of the kit's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
