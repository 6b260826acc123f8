# Scan chains stitched by location, after global placement

set block [ord::get_db_block]
set max_length 700

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 920 "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# Cells that drove a port's old net, back to its tie cell
proc remove_dead_drivers {net} {
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [[lindex [$net getITerms] 0] getInst]
    set input "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

# A buffer between a scan port and its chain, at the pin, as every port
# that switches must have one
proc port_buffer {block bterm} {
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set name [string map {[ _ ] {}} [$bterm getName]]
  set buffer [odb::dbInst_create $block $master ${name}_buffer]
  set port_net [$bterm getNet]
  set new_net [odb::dbNet_create $block ${name}_port]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$port_net getITerms] {
      $iterm disconnect
      $iterm connect $new_net
    }
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $new_net
  } else {
    $bterm disconnect
    $bterm connect $new_net
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $new_net
  }
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [expr {[$box yMax] + [ord::microns_to_dbu 1.0]}]
  $buffer setPlacementStatus PLACED
}

# Scan flops and their places
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}

set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
  incr chains
}
if {$chains == 0} {
  utl::error FLW 921 "no scan_in ports"
}
set count [llength $flops]
set length [expr {($count + $chains - 1) / $chains}]
if {$length > $max_length} {
  utl::error FLW 922 "$count scan flops need chains of $length, over the $max_length allowed"
}

# Equal shares of the flops by x, one for each scan_in port. A chain runs
# north through the west half of its band and back south through the east
# half, so both of its ends lie near the pin field. SDFH has only QN, so the
# data inverts at every stage. There is one clock, so no chain crosses domains.
set by_x [lsort -integer -index 1 $flops]
for {set chain 0} {$chain < $chains} {incr chain} {
  set band [lrange $by_x [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
  set half [expr {([llength $band] + 1) / 2}]
  set north [lsort -integer -index 2 [lrange $band 0 [expr {$half - 1}]]]
  set south [lsort -integer -decreasing -index 2 [lrange $band $half end]]
  set order [concat $north $south]

  set previous [port_net $block "scan_in\[$chain\]"]
  foreach entry $order {
    set inst [lindex $entry 0]
    [$inst findITerm SI] connect $previous
    set previous [output_net $block $inst]
  }

  # The chain's last QN replaces the tie on its scan_out port.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old [$port getNet]
  $port disconnect
  $port connect $previous
  remove_dead_drivers $old

  port_buffer $block [$block findBTerm "scan_in\[$chain\]"]
  port_buffer $block $port
  utl::info FLW 923 "scan chain $chain: [llength $order] flops"
}

# The new port buffers join the supply nets.
global_connect
