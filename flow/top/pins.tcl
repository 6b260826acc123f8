# Top pins: west and east ports beside the band, the rest in the south channel

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set side [expr {[$die dx] / double($dbu)}]

set partition ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mrl_level"} {
    set partition [$inst getMaster]
    break
  }
}
if {$partition eq ""} {
  utl::error FLW 930 "no mrl_level instance to derive the band from"
}
set partition_width [expr {[$partition getWidth] / double($dbu)}]
set partition_height [expr {[$partition getHeight] / double($dbu)}]

# The partitions are not placed yet, so the band and the south channel follow
# from the die and the partition's size. A 1 um margin keeps pins off their
# edges.
set band_bottom [expr {$partition_height + 1.0}]
set band_top [expr {$side - $partition_height - 1.0}]
set channel [expr {min($::env(TOP_CHANNEL), $side - 2 * $partition_width)}]
set channel_west [expr {($side - $channel) / 2 + 1.0}]
set channel_east [expr {($side + $channel) / 2 - 1.0}]

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [lsort -dictionary [get_ports $pattern]] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

set west [port_names {w_req_valid w_req_data[*] w_req_credit}]
set east [port_names {e_res_valid e_res_data[*]}]
set south [port_names {clk ring_clk rst_n ring_rst_n scan_en scan_in[*] scan_out[*] s_ring_in[*] s_ring_out[*]}]
set named [lsort -dictionary [concat $west $east $south]]
set ports [lsort -dictionary [port_names *]]
if {$named ne $ports} {
  utl::error FLW 931 "the pin sides do not name every port exactly once"
}

set_io_pin_constraint -pin_names $west -region left:$band_bottom-$band_top
set_io_pin_constraint -pin_names $east -region right:$band_bottom-$band_top
set_io_pin_constraint -pin_names $south -region bottom:$channel_west-$channel_east
place_pins -hor_layers {M4 M6} -ver_layers {M3 M5} -min_distance 0.144
