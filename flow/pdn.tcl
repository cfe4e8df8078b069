# Power grid of swale_dmc

# Connect the supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid with its supply pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Put the M7 straps in the free two thirds of each band period
# Both straps of a period sit at least 1.5 um clear of the reserved band,
# so no strap, and no via to M6 or M8, falls inside it.
set m7_width 0.544
set m7_spacing 2.0
set m7_offset [expr {$band_offset + $band_width + 1.5}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing \
    -pitch $band_period -offset $m7_offset

# Add the M8 and M9 mesh
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.0 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.0 -pitch 23.04 -offset 4.0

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
define_pdn_grid -name sram -voltage_domains CORE -macro -default -halo 0.5
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# Give the top layers their resistance
# The platform gives M8 and M9 none, which stops power analysis; these
# are the values of the kit's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
