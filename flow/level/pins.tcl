# Partition pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_right [expr {[[$block getDieArea] xMax] / double($dbu)}]

# One field on the south edge, in the channel's mouth and clear of the east
# subtable column. It ends 53.5 um from the east corner, so that at the top,
# with half of the 12 um channel added, every pin lies within 60 um of the
# die's vertical centre line. 151 pins at two M5 tracks (0.096 um) take
# 14.5 um of the 17 um field.
set field_start [expr {$die_right - 53.5}]
set field_end [expr {$die_right - 36.5}]

# Probe inputs, clock, results, with scan at both ends
set order {
  scan_in[*] scan_en rst_n bist_start
  lk_valid lk_upd lk_step[*] lk_delete lk_stride[*] lk_tag[*] lk_addr[*] lk_data[*]
  clk
  lr_match lr_done lr_status[*] lr_leaf[*]
  bist_done bist_fail bist_status scan_out[*]
}
set names {}
foreach pattern $order {
  foreach port [lsort -dictionary [get_ports $pattern]] {
    lappend names [get_full_name $port]
  }
}
set ports [lsort -dictionary [lmap port [get_ports *] { get_full_name $port }]]
if {[lsort -dictionary $names] ne $ports} {
  utl::error FLW 904 "pin order does not name every port exactly once"
}

set_io_pin_constraint -pin_names $names -region bottom:$field_start-$field_end -group -order
place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.096
