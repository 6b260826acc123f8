# BIST muxes held next to their SRAM pins, at the 1333 MHz grade

# The cell that drives an SRAM input is its wrapper's BIST mux, and it must
# sit within 10 um of the pin. The hashes and the BIST engines pull the muxes
# away, so the pins of each SRAM are taken in windows of 4 um, and each window
# gets a 4 um band beside the halo that holds its muxes (about 8 um at most
# from the pin). Other cells may use the bands too.
set block [ord::get_db_block]
set halo [ord::microns_to_dbu 1.08]
set band [ord::microns_to_dbu 4.0]
set window [ord::microns_to_dbu 4.0]
set reach [ord::microns_to_dbu 1.0]

# The cells that drive an SRAM input: its BIST mux, and any buffers that
# repair put between the mux and the pin. At 0.75 ns the floorplan's repair
# puts hold buffers on two SRAM inputs, and placement takes them out again,
# so the mux behind them must be held too.
proc muxes_of {iterm} {
  set cells {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver "NULL"
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && ![[[$other getInst] getMaster] isBlock]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    lappend cells $driver
    set inputs [lmap term [$driver getITerms] {
      expr {[$term isInputSignal] ? $term : [continue]}
    }]
    set library_cell [lindex [get_lib_cells */[[$driver getMaster] getName]] 0]
    if {![get_property $library_cell is_buffer] || [llength $inputs] != 1} {
      break
    }
    set net [[lindex $inputs 0] getNet]
  }
  return $cells
}

set held 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getOrient] in {R0 MX}} {
    set left [expr {[$box xMin] - $halo - $band}]
    set right [expr {[$box xMin] - $halo}]
  } else {
    set left [expr {[$box xMax] + $halo}]
    set right [expr {[$box xMax] + $halo + $band}]
  }

  # Input pins and their muxes, bottom to top
  set pins {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk"} {
      continue
    }
    foreach mux [muxes_of $iterm] {
      lappend pins [list [[$iterm getBBox] yCenter] $mux]
    }
  }
  set pins [lsort -integer -index 0 $pins]

  # A band for each window
  set count 0
  set start ""
  foreach entry $pins {
    lassign $entry y mux
    if {$start eq "" || $y > $start + $window} {
      if {$start ne ""} {
        odb::dbBox_create $region $left [expr {$start - $reach}] $right [expr {$last + $reach}]
      }
      set region [odb::dbRegion_create $block "bist_mux_${name}_$count"]
      $region setRegionType INCLUSIVE
      set group [odb::dbGroup_create $region "bist_mux_${name}_$count"]
      set start $y
      incr count
    }
    set last $y
    if {[$mux getGroup] ne "NULL"} {
      utl::warn FLW 930 "[$mux getName] drives more than one SRAM and stays with [[$mux getGroup] getName]"
      continue
    }
    $group addInst $mux
    incr held
  }
  if {$start ne ""} {
    odb::dbBox_create $region $left [expr {$start - $reach}] $right [expr {$last + $reach}]
  }
}
utl::info FLW 931 "BIST muxes held at their SRAM pins: $held"
