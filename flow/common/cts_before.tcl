# Before the clock tree

# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well before the registers that feed them, which costs hold buffers on every
# SRAM input. Their clock pins leave the net here and join the register tree
# once it is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm clk]
  lappend ::sram_clock_pins [list [$inst getName] [[$pin getNet] getName]]
  $pin disconnect
}
utl::info FLW 960 "[llength $::sram_clock_pins] SRAM clock pins held off the tree"

# Clock wires are estimated on M5, where the tree is routed, rather than at
# the platform's average for all layers.
set_wire_rc -clock -layer M5
