# Worst slack of every port group of the engine, by mode

set port_groups {
  func  west_in    in  {w_req_valid w_req_data[*]}
  func  credit_out out {w_req_credit}
  func  east_out   out {e_res_valid e_res_data[*]}
  func  ring_in    in  {s_ring_in[*]}
  func  ring_out   out {s_ring_out[*]}
  shift scan_in    in  {scan_in[*]}
  shift scan_en    in  {scan_en}
  shift scan_out   out {scan_out[*]}
}

# Worst slack of the paths from (in) or to (out) the ports, or "-" where no
# path is timed
proc group_slack {side patterns min_max} {
  set ports [get_ports $patterns]
  if {[llength $ports] == 0} {
    error "no port matches $patterns"
  }
  set option [expr {$side eq "in" ? "-from" : "-to"}]
  set worst ""
  foreach end [find_timing_paths $option $ports -path_delay $min_max -group_path_count 1] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    return "-"
  }
  return [format %.1f $worst]
}

# One line per group of the mode: "ports MODE CORNER GROUP SETUP HOLD"
proc report_port_groups {mode corner channel} {
  foreach {group_mode group side patterns} $::port_groups {
    if {$group_mode ne $mode} continue
    set line [format "ports %s %s %s %s %s" $mode $corner $group \
      [group_slack $side $patterns max] [group_slack $side $patterns min]]
    puts $line
    puts $channel $line
  }
}
