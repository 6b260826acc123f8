# BIST muxes next to their SRAM pins, after global placement

set block [ord::get_db_block]
set offset [ord::microns_to_dbu 2.0]

proc passes_through {inst} {
  regexp {^(BUF|INV|HB[0-9])} [[$inst getMaster] getName]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc inputs_of {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

proc loads_of {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend srams $inst
  }
}

set copied 0
set moved 0
set removed 0
foreach inst $srams {
  set box [$inst getBBox]
  set middle [expr {([$box xMin] + [$box xMax]) / 2}]
  foreach pin [$inst getITerms] {
    set name [[$pin getMTerm] getName]
    if {![$pin isInputSignal] || $name eq "clk" || [$pin getNet] eq "NULL"} {
      continue
    }

    # Driving chain, from the pin back to the first logic cell
    set chain {}
    set net [$pin getNet]
    while {[set cell [driver_of $net]] ne ""} {
      lappend chain $cell
      if {![passes_through $cell]} {
        break
      }
      set net [[lindex [inputs_of $cell] 0] getNet]
    }
    if {![llength $chain]} {
      continue
    }
    lassign [$pin getAvgXY] found pin_x pin_y
    set x [expr {$pin_x < $middle ? $pin_x - $offset : $pin_x + $offset}]

    # Synthesis shares one mux among SRAMs with equal inputs, such as the
    # route table's common address, which no single place can bring within
    # reach of every pin. A shared chain is copied for this pin; otherwise the
    # chain itself moves, and detailed placement legalises it near the pin.
    set shared 0
    foreach cell $chain {
      if {[loads_of [[output_of $cell] getNet]] > 1} {
        set shared 1
      }
    }
    if {!$shared} {
      foreach cell $chain {
        $cell setLocation $x $pin_y
        incr moved
      }
      continue
    }

    # Private copy of the chain: each copy drives the one before it, and the
    # copy of the logic cell takes the original's inputs.
    set target $pin
    set last [expr {[llength $chain] - 1}]
    foreach cell $chain index [lsearch -all $chain *] {
      set copy [odb::dbInst_create $block [$cell getMaster] "[$cell getName]_[$inst getName]_$name"]
      set output [odb::dbNet_create $block "[$copy getName]_net"]
      [output_of $copy] connect $output
      $target disconnect
      $target connect $output
      if {$index == $last} {
        foreach original [inputs_of $cell] input [inputs_of $copy] {
          if {[$original getNet] ne "NULL"} {
            $input connect [$original getNet]
          }
        }
      } else {
        set target [lindex [inputs_of $copy] 0]
      }
      $copy setLocation $x $pin_y
      $copy setPlacementStatus PLACED
      incr copied
    }

    # Originals that now drive nothing
    foreach cell $chain {
      set net [[output_of $cell] getNet]
      if {[loads_of $net] > 0} {
        break
      }
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $net
      incr removed
    }
  }
}
utl::info FLW 960 "SRAM inputs: $copied cells copied, $moved moved to their pins, $removed originals removed"
