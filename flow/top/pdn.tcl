# Power grid of the top: band rails and straps, M8 and M9 mesh over the die

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Band and mesh, with the supply pins on M9 where the bumps land
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# The band's SRAMs and cells draw their current through the M5-M6 crossings,
# each of one or two cuts, so the band's straps stand at half the
# partition's pitch, which gives four times the crossings.
add_pdn_stripe -grid core -layer M5 -width $::env(BAND_STRAP_WIDTH) -pitch $::env(BAND_STRAP_PITCH) \
  -offset $::env(BAND_STRAP_OFFSET)
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 2.24 -offset 1.12
# The mesh carries the partitions' current from the bumps, 40 um apart, at
# M9's 0.4 ohm a square: at 1.6 um every 20 um the partitions' pins dropped
# 36 mV (5.1%). The straps are at the layers' largest width, 2 um, every
# 10 um, so that a 16 um bump pad covers two straps of its rail.
add_pdn_stripe -grid core -layer M8 -width 2.0 -pitch 10.0 -offset 2.5
add_pdn_stripe -grid core -layer M9 -width 2.0 -pitch 10.0 -offset 2.5

# M7 straps under the M9 ones take the mesh down to the band's M6 straps and
# the partitions' M6 pins. Stacked straight from M6 to M9, the vias left M7
# pads as wide as the M9 straps, over M7's 0.64 um limit (M7.W.2), and V6
# cuts 34 nm apart (V6.S.1-2-3); the M7 straps are 0.544 um, and the cuts
# stand at pitches that the deck accepts.
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 10.0 -offset 2.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.114
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAMs: the band's M5 straps down to their M4 stripes
define_pdn_grid -name sram -macro -cells fakeram_256x64 -voltage_domains CORE -halo 1.08
add_pdn_connect -grid sram -layers {M4 M5}

# Partitions: the M7 straps down to their M6 pins
define_pdn_grid -name partition -macro -cells mrl_level -voltage_domains CORE
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078
