# Top pins of the grade: every signal pin where release 1.1's abstract has it

source [file join [file dirname [info script]] pins_release_1_1.tcl]

set block [ord::get_db_block]
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$bterm getBPins]] != 1 || [[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  utl::error FLW 1111 "pins not placed from release 1.1's abstract: [lrange $unplaced 0 9]"
}
