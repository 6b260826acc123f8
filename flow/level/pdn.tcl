# Power grid of the level partition

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Rails, straps and the M6 supply pins
# The M5 straps run over the SRAMs too, across their M4 supply stripes.
define_pdn_grid -name core -voltage_domains CORE -pins M6 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 2.04 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 1.952 -pitch 4.48 -offset 1.12
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAMs: vias from the M5 straps down to their M4 stripes
define_pdn_grid -name sram -macro -cells {fakeram7_64x256 fakeram_256x64} -voltage_domains CORE -halo 1.08
add_pdn_connect -grid sram -layers {M4 M5}
