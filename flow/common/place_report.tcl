# Placed timing at SS and cells by threshold voltage
estimate_parasitics -placement

set reports $::env(REPORTS_DIR)
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/place_hold.rpt
report_wns -digits 1 > $reports/place_wns.rpt
report_tns -digits 1 >> $reports/place_wns.rpt
check_setup -verbose > $reports/place_check_setup.rpt

# Cells by threshold voltage, without taps and macros
set counts [dict create R 0 L 0 SL 0]
set other 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    dict incr counts $flavour
  } else {
    incr other
  }
}
set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL] + $other}]
set report [open $reports/place_cells.rpt w]
puts $report "cells $total"
dict for {flavour number} $counts {
  puts $report [format "%-5s %6d  %5.1f%%" $flavour $number [expr {100.0 * $number / $total}]]
}
close $report
