# Worst slack of every port group of the engine, by mode

set port_groups {
  func  west_in    in  {w_req_valid w_req_data[*]}
  func  credit_out out {w_req_credit}
  func  east_out   out {e_res_valid e_res_data[*]}
  func  ring_in    in  {s_ring_in[*]}
  func  ring_out   out {s_ring_out[*]}
  bist  west_in    in  {w_req_valid w_req_data[*]}
  bist  credit_out out {w_req_credit}
  bist  east_out   out {e_res_valid e_res_data[*]}
  bist  ring_in    in  {s_ring_in[*]}
  bist  ring_out   out {s_ring_out[*]}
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
  set slack [port_slack $side $ports $min_max]
  return [expr {$slack eq "-" ? "-" : [format %.1f $slack]}]
}

proc port_slack {side ports min_max} {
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
  return $worst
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

# One line per port of the mode's groups, for the views' port arcs:
# "pin MODE CORNER PORT SETUP HOLD"
proc report_port_pins {mode corner channel} {
  foreach {group_mode group side patterns} $::port_groups {
    if {$group_mode ne $mode} continue
    foreach port [get_ports $patterns] {
      set slacks {}
      foreach min_max {max min} {
        set slack [port_slack $side $port $min_max]
        lappend slacks [expr {$slack eq "-" ? "-" : [format %.2f $slack]}]
      }
      puts $channel [format "pin %s %s %s %s %s" $mode $corner [get_full_name $port] {*}$slacks]
    }
  }
}

# Arrival of each clock's rising edge at a pin: "arrival CORNER CLOCK PIN
# EARLY LATE", from a dict of clock and pin name
proc report_clock_arrivals {corner channel pins} {
  dict for {clock name} $pins {
    sta::redirect_string_begin
    report_arrival -digits 3 [get_pins $name]
    set text [sta::redirect_string_end]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      error "no rising arrival of $clock at $name in $corner"
    }
    puts $channel [format "arrival %s %s %s %.3f %.3f" $corner $clock $name $early $late]
  }
}

# Port groups of the partition, in every copy: "ports MODE CORNER GROUP
# SETUP HOLD". Flat timing takes the paths through the copies' pins; timed
# on the partition's views, a path into a copy ends at its pin.
set level_groups {
  func  level_lookup_in  in  {lk_*}
  func  level_result_out out {lr_*}
  func  level_bist_in    in  {bist_start}
  func  level_bist_out   out {bist_done bist_fail bist_status}
  shift level_scan_in    in  {scan_in[*]}
  shift level_scan_out   out {scan_out[*]}
}

proc level_slack {side pins min_max flat} {
  set option [expr {$side eq "out" || $flat ? "-through" : "-to"}]
  set worst ""
  foreach end [find_timing_paths $option $pins -path_delay $min_max -group_path_count 1] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "-" : [format %.1f $worst]}]
}

proc report_level_groups {mode corner channel flat} {
  foreach {group_mode group side patterns} $::level_groups {
    if {$group_mode ne $mode} continue
    set pins {}
    foreach pattern $patterns {
      lappend pins {*}[get_pins -quiet "u_level*/$pattern"]
    }
    if {[llength $pins] == 0} {
      error "no partition pin matches $patterns"
    }
    set line [format "ports %s %s %s %s %s" $mode $corner $group \
      [level_slack $side $pins max $flat] [level_slack $side $pins min $flat]]
    puts $line
    puts $channel $line
  }
}
