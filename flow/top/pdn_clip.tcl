# After the power grid: the M9 straps and the supply pins on them end 9 nm
# past the die's south and north edges, where an abutting block's wires may
# lie, so every supply shape is cut back to the die.
set block [ord::get_db_block]
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

proc clipped {box die_box} {
  lassign $die_box left bottom right top
  list [expr {max([$box xMin], $left)}] [expr {max([$box yMin], $bottom)}] \
    [expr {min([$box xMax], $right)}] [expr {min([$box yMax], $top)}]
}

proc outside {box die_box} {
  lassign $die_box left bottom right top
  expr {[$box xMin] < $left || [$box yMin] < $bottom || [$box xMax] > $right || [$box yMax] > $top}
}

set wires 0
set pins 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || ![outside $sbox $die_box]} {
        continue
      }
      set layer [$sbox getTechLayer]
      set shape [$sbox getWireShapeType]
      set direction [$sbox getDirection]
      lassign [clipped $sbox $die_box] x0 y0 x1 y1
      odb::dbSBox_destroy $sbox
      odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 $shape $direction
      incr wires
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set boxes [$bpin getBoxes]
      if {![llength [lmap box $boxes { if {[outside $box $die_box]} { set box } else { continue } }]]} {
        continue
      }
      set shapes [lmap box $boxes { list [$box getTechLayer] {*}[clipped $box $die_box] }]
      set status [$bpin getPlacementStatus]
      odb::dbBPin_destroy $bpin
      set bpin [odb::dbBPin_create $bterm]
      foreach shape $shapes {
        odb::dbBox_create $bpin {*}$shape
      }
      $bpin setPlacementStatus $status
      incr pins
    }
  }
}
utl::info FLW 950 "$wires supply wires and $pins supply pins cut back to the die"
