# Lane power grid: rails on M1 and M2, straps on M5 and M6, and the M6 straps as supply pins for the top

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# Straps every 2.16 um on M5 and M6: at 4.32 um the register file's 2 mW reached its pins through too little M5,
# and the rails to the clock tree's leaf buffers were too long, so the static drop read 0.59% and then 0.55%
# against the partition's 0.5%.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.792 -pitch 2.16 -offset 1.08
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Delay line RAM
# Its supply pins are M4 bars across the macro: M5 straps over it pick them up.
define_pdn_grid -name delay_ram -macro -cells fakeregfile_64x64 -voltage_domains CORE -halo {0.1 0.1}
add_pdn_stripe -grid delay_ram -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 0.54
add_pdn_connect -grid delay_ram -layers {M4 M5}
add_pdn_connect -grid delay_ram -layers {M5 M6}
