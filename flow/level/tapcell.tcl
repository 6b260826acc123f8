# Taps and end caps

# Rows are cut with the macros' own halo. The macros sit flush with the core
# edges, so no row piece beside them is short enough to lose its taps.
tapcell \
  -distance 20 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1.08 \
  -halo_width_y 1.08
