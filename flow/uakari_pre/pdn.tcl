# Engine top power grid: rails on M1 and M2, straps on M5 to M7, the mesh on M8 and M9, and joins to the partitions'
# M6 pins and the store macros' M4 bars

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells and mesh
# M9 repeats every 40 um for each rail, as the chip's bumps do. M8 repeats every 20 um: at 40 um the store's 5 mW
# macros alone dropped 3.7% of the supply, and at 20 um 1.2% (runs/top_route.rst). Vias from M6 to M7 and from M8
# to M9 keep the cut pitches that the kit's spacing rules need.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.96 -pitch 8.64 -offset 2.16
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.96 -pitch 8.64 -offset 2.16
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.0 -pitch 17.28 -offset 4.32
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 8.4 -pitch 20.0 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 18.4 -pitch 40.0 -offset 10.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Store macros
# Their supply pins are M4 bars across each macro: M5 straps over them pick them up.
define_pdn_grid -name store -macro -cells fakeram_256x128 -voltage_domains CORE -halo {0.1 0.1}
add_pdn_stripe -grid store -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 0.54
add_pdn_connect -grid store -layers {M4 M5}
add_pdn_connect -grid store -layers {M5 M6}

# Partitions
# Their supply pins are M6 straps, which the top's M7 straps cross.
define_pdn_grid -name partitions -macro -cells {fft_lane paganin_filter} -voltage_domains CORE -grid_over_pg_pins
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
