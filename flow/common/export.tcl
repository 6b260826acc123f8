# DEF and netlist of a saved stage
read_db $::env(EXPORT_ODB)
write_def $::env(EXPORT_DEF)

# The netlist is for the equivalence proof: no taps, and no scan outputs,
# which the RTL drives low.
if {[info exists ::env(EXPORT_NETLIST)]} {
  set block [ord::get_db_block]
  foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
      $bterm disconnect
      odb::dbBTerm_destroy $bterm
    }
  }
  write_verilog -remove_cells {TAPCELL_ASAP7_75t_R TAPCELL_ASAP7_75t_L TAPCELL_ASAP7_75t_SL} $::env(EXPORT_NETLIST)
}
