# After the clock tree: SRAM clock pins, then timing repair against the
# constraints as they stand with a built tree

# A leaf net's root, through the tree's buffers; an empty result for a net
# behind a clock gate
proc tree_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set master [[$driver getInst] getMaster]
    if {[string match ICG* [$master getName]]} {
      return ""
    }
    if {![string match BUF* [$master getName]] && ![string match INV* [$master getName]]} {
      return [$net getName]
    }
    set input [[$driver getInst] findITerm A]
    set net [$input getNet]
  }
}

# Each SRAM gets a buffer of its own beside the leaf buffer of its nearest
# register, driven from that buffer's input, so that it is clocked as that
# register is without loading the leaf. On the leaf net itself, two SRAM clock
# pins slowed a leaf's edge to 156 ps at TT.
set block [ord::get_db_block]
set leaves {}
foreach inst [$block getInsts] {
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    continue
  }
  set net [$pin getNet]
  if {[$net getFirstOutput] eq "NULL"} {
    continue
  }
  lassign [$pin getAvgXY] found x y
  lappend leaves [list $x $y $net]
}

set count 0
foreach entry $::sram_clock_pins {
  lassign $entry inst_name root_name
  set pin [[$block findInst $inst_name] findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 1e12
  foreach leaf $leaves {
    lassign $leaf x y net
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance && [tree_root $net] eq $root_name} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 961 "no leaf of $root_name for $inst_name"
  }

  set leaf_buffer [[$best getFirstOutput] getInst]
  set parent [[$leaf_buffer findITerm A] getNet]
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] "sram_clkbuf_$count"]
  set clock_net [odb::dbNet_create $block "sram_clknet_$count"]
  $clock_net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $clock_net
  $pin connect $clock_net
  $buffer setLocation [[$leaf_buffer getBBox] xMin] [[$leaf_buffer getBBox] yMin]
  $buffer setPlacementStatus PLACED
  utl::info FLW 962 "$inst_name clocked by sram_clkbuf_$count from [$parent getName], beside [$leaf_buffer getName]"
  incr count
}
detailed_placement

# The constraints again, so that port delays count from the built tree
set ::clock_tree_built 1
read_sdc $::env(REPAIR_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
