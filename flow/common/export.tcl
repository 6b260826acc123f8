# DEF and netlists of a saved stage
read_db $::env(EXPORT_ODB)
write_def $::env(EXPORT_DEF)

# Netlist with every port, for simulation and hand-off
set physical_only {TAPCELL_ASAP7_75t_R TAPCELL_ASAP7_75t_L TAPCELL_ASAP7_75t_SL}
if {[info exists ::env(EXPORT_NETLIST)]} {
  write_verilog -remove_cells $physical_only $::env(EXPORT_NETLIST)
}

# The proof's netlist: no scan outputs, which the RTL drives low
if {[info exists ::env(EXPORT_PROOF_NETLIST)]} {
  set block [ord::get_db_block]
  foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
      $bterm disconnect
      odb::dbBTerm_destroy $bterm
    }
  }
  write_verilog -remove_cells $physical_only $::env(EXPORT_PROOF_NETLIST)
}
