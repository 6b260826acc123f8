# Synthesis of one level: gatesyn tools/synth.tcl TOP OUT_DIR SDC FILE_LIST [NAME=VALUE ..]
lassign $argv top out_dir sdc file_list
set overrides [lrange $argv 4 end]

set_thread_count $::env(NUM_THREADS)

# Libraries at SS: RVT first, since the first file sets the units
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[subst $group]
  }
}
foreach macro $::env(MACRO_LIBS) {
  read_liberty $macro
}

read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
  read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}

# Cells left out
# The platform's small cells stay barred, as layout repair will not use them
# either. Only DFFHQN has a scan twin (SDFH), so DFFHQx4 and the other flops
# stay out. Clock gates come from the RTL alone.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# Registers keep their names and polarity for the equivalence proof, and
# constant and equal registers stay, since sign-off pairs them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_cells

# Sources
set files {}
set list [open $file_list]
foreach line [split [read $list] "\n"] {
  if {[string trim $line] ne ""} {
    lappend files [string trim $line]
  }
}
close $list
set options [list -top $top]
foreach box $::env(SYNTH_BLACKBOX) {
  lappend options -blackbox $box
}
foreach pair $overrides {
  lappend options -parameter $pair
}
read_rtl {*}$options $files

# SRAM wrappers kept whole, so each SRAM has its own BIST muxes
if {$::env(SYNTH_KEEP) ne ""} {
  set_keep_hierarchy $::env(SYNTH_KEEP)
}

read_sdc -read_dir /opt/signoff $sdc

synthesize -effort medium -stages $out_dir/stages

write_netlist -flat $out_dir/$top.v
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
report_wns > $out_dir/wns.rpt
