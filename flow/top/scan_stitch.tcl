# Scan chains of the top, stitched by location after global placement

set block [ord::get_db_block]
set max_length 700

# Chains by clock domain. Chains 8 to 31 pass through the partitions and are
# wired in the netlist already.
set domains [dict create clk {0 1 2 3 4 5 6} ring_clk {7}]

proc is_scan_flop {inst} {
  string match SDFH* [[$inst getMaster] getName]
}

proc passes_through {inst} {
  regexp {^(BUF|INV|HB[0-9])} [[$inst getMaster] getName]
}

# The port that clocks a flop, through buffers, inverters and clock gates
proc clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[passes_through $driver]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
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

proc place_near {inst other} {
  lassign [$other getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Flops by clock domain
set flops [dict create]
set clock_of_flop [dict create]
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} {
    continue
  }
  set clock [clock_of $inst]
  if {![dict exists $domains $clock]} {
    utl::error FLW 950 "[$inst getName] is clocked from '$clock', which no chain serves"
  }
  dict lappend flops $clock $inst
  dict set clock_of_flop $inst $clock
}

# Synchroniser pairs, found by the names that the two wrappers give their
# flops. A second stage always follows its own first stage in a chain, so a
# first stage feeds nothing else and never ends a chain.
set by_base [dict create]
dict for {inst clock} $clock_of_flop {
  dict set by_base [lindex [split [$inst getName] \$] 0] $inst
}
set second_stage [dict create]
dict for {base inst} $by_base {
  if {![string match *first_stage $base]} {
    continue
  }
  set partner [string range $base 0 end-11]second_stage
  if {![dict exists $by_base $partner]} {
    utl::error FLW 951 "synchroniser first stage [$inst getName] has no second stage $partner"
  }
  dict set second_stage $inst [dict get $by_base $partner]
}
utl::info FLW 955 "[dict size $second_stage] synchronisers kept in chain order"
set followers [dict values $second_stage]

dict for {clock chains} $domains {
  set members {}
  foreach inst [dict get $flops $clock] {
    if {$inst ni $followers} {
      lassign [$inst getLocation] x y
      lappend members [list $inst $x $y]
    }
  }
  set slice [expr {([llength $members] + [llength $chains] - 1) / [llength $chains]}]
  set by_x [lsort -integer -index 1 $members]

  # Each chain runs north through the west half of its slice and back south
  # through the east half. SDFH has only QN, so it inverts at every stage.
  foreach chain $chains index [lsearch -all $chains *] {
    set part [lrange $by_x [expr {$index * $slice}] [expr {($index + 1) * $slice - 1}]]
    set half [expr {([llength $part] + 1) / 2}]
    set north [lsort -integer -index 2 [lrange $part 0 [expr {$half - 1}]]]
    set south [lsort -integer -decreasing -index 2 [lrange $part $half end]]
    set order {}
    foreach entry [concat $north $south] {
      set inst [lindex $entry 0]
      lappend order $inst
      if {[dict exists $second_stage $inst]} {
        lappend order [dict get $second_stage $inst]
      }
    }
    if {[llength $order] > $max_length} {
      utl::error FLW 952 "chain $chain holds [llength $order] flops, over the $max_length allowed"
    }

    # The scan input gets a buffer beside the chain's first flop.
    set port [$block findBTerm "scan_in\[$chain\]"]
    set port_net [$port getNet]
    if {$port_net eq "NULL"} {
      set port_net [odb::dbNet_create $block "scan_in_$chain"]
      $port connect $port_net
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_in_${chain}_buffer"]
    set previous [odb::dbNet_create $block "scan_in_${chain}_chain"]
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $previous
    place_near $buffer [lindex $order 0]

    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [output_net $block $inst]
    }

    # The chain's last QN replaces the tie cell on its scan output, through a
    # buffer beside the last flop.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old [$port getNet]
    $port disconnect
    set port_net [odb::dbNet_create $block "scan_out_$chain"]
    $port connect $port_net
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_out_${chain}_buffer"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_net
    place_near $buffer [lindex $order end]
    while {$old ne "NULL" && [llength [$old getBTerms]] == 0 && [llength [$old getITerms]] == 1} {
      set driver [[lindex [$old getITerms] 0] getInst]
      set input "NULL"
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          set input [$iterm getNet]
        }
      }
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $old
      set old $input
    }
    utl::info FLW 953 "scan chain $chain on $clock: [llength $order] flops"
  }
}

global_connect
