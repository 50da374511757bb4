# Servo lane power grid

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The M5 to M7 straps stand 5.4 um apart. At 10.8 um the static drop from the M9 pins
# was 1.6% against the 1% share of the block; the M6 straps still leave the crossing
# buses 88% of their tracks.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.32 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 5.4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Space the V6 and V8 cuts wider than pdngen's default, which breaks the deck's via spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# RRO SRAM grid
# Turned a quarter, its M4 supply stripes run north to south and are joined by M6 through M5.
define_pdn_grid -name rro_grid -voltage_domains CORE -macro -cells $rro_master \
    -orient {R90 R270 MXR90 MYR90} -halo "$macro_halo $macro_halo $macro_halo $macro_halo"
add_pdn_stripe -grid rro_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.35
add_pdn_connect -grid rro_grid -layers {M4 M6}
add_pdn_connect -grid rro_grid -layers {M6 M7} -cut_pitch {0.34 0.08}

# Tap and log SRAM grid
define_pdn_grid -name sram_grid -voltage_domains CORE -macro -cells fakeram_256x64 \
    -orient {R0 R180 MX MY} -halo "$macro_halo $macro_halo $macro_halo $macro_halo"
add_pdn_stripe -grid sram_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.35
add_pdn_connect -grid sram_grid -layers {M4 M5}
add_pdn_connect -grid sram_grid -layers {M5 M6}

pdngen
