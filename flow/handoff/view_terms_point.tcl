# Sourced by reference_timing.tcl at each point: the worst path of one port
# group at a case's point, and the same path at the fitting point

set terms_point $::env(TERMS_POINT)
set terms_fitting $::env(TERMS_FITTING)
set terms_group $::env(TERMS_GROUP)
set terms_check $::env(TERMS_CHECK)
set terms_selection $::env(TERMS_SELECTION)

if {$terms_check ni {setup hold}} {
  error "check $terms_check is neither setup nor hold"
}
set terms_min_max [expr {$terms_check eq "setup" ? "max" : "min"}]

set terms_side ""
foreach {group_mode group side patterns} $port_groups {
  if {$group_mode eq $mode && $group eq $terms_group} {
    set terms_side $side
    set terms_ports [get_ports $patterns]
  }
}
if {$terms_side eq ""} {
  error "no port group $terms_group in $mode mode"
}

proc worst_group_path {side ports min_max} {
  set option [expr {$side eq "in" ? "-from" : "-to"}]
  set worst ""
  foreach end [find_timing_paths $option $ports -path_delay $min_max -group_path_count 1] {
    if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  if {$worst eq ""} {
    error "no timed path $option [llength $ports] ports"
  }
  return $worst
}

# Worst path at the case's point
if {$point eq $terms_point} {
  set end [worst_group_path $terms_side $terms_ports $terms_min_max]
  set first [lindex [get_property $end points] 0]
  if {$terms_side eq "in"} {
    set port [get_full_name [$first pin]]
    set port_edge [$first edge]
  } else {
    set port [get_full_name [get_property $end endpoint]]
    set port_edge [$end end_transition]
  }
  set channel [open $stem.worst w]
  puts $channel [format "worst %s %s %s %s %s %.3f" $terms_group $terms_check $terms_side $port $port_edge \
    [get_property $end slack]]
  close $channel

  # Flat timing chooses the port, its edge and the engine's register for
  # both sessions.
  if {$flat} {
    set channel [open $terms_selection w]
    puts $channel [list port $port]
    puts $channel [list port_edge $port_edge]
    puts $channel [list endpoint [list [get_full_name [get_property $end endpoint]] [$end end_transition]]]
    set start [get_full_name [get_property $end startpoint]]
    puts $channel [list register [string range $start 0 [string last / $start]-1]]
    close $channel
  }
}

# The chosen path, at the case's point and at the fitting point
if {$point in [list $terms_point $terms_fitting]} {
  set channel [open $terms_selection]
  set selection [read $channel]
  close $channel
  set edge_word [dict create ^ rise v fall]
  set port [dict get $selection port]
  set port_edge [dict get $edge_word [dict get $selection port_edge]]
  lassign [dict get $selection endpoint] endpoint endpoint_edge
  set endpoint_edge [dict get $edge_word $endpoint_edge]

  if {$terms_side eq "in" && $flat} {
    set ends [list -${port_edge}_from [get_ports $port] -${endpoint_edge}_to [get_pins $endpoint]]
  } elseif {$terms_side eq "in"} {
    set ends [list -${port_edge}_from [get_ports $port] -${port_edge}_to [get_pins u_engine/$port]]
  } elseif {$flat} {
    set ends [list -from [get_cells [dict get $selection register]] -${port_edge}_to [get_ports $port]]
  } else {
    set ends [list -${port_edge}_to [get_ports $port]]
  }
  report_checks -path_delay $terms_min_max {*}$ends -format full_clock_expanded \
    -fields {slew cap input_pin} -digits 2 > $stem.path.rpt
}
