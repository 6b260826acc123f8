# Sourced by reference_timing.tcl at each point: the rising clock edge at
# the engine's clock pins and at its reference registers

if {!$flat} {
  error "the reference registers are timed flat only (READBACK_FLAT=1)"
}

# Early and late arrival of a clock's rising edge at a pin
proc rising_arrival {clock pin} {
  sta::redirect_string_begin
  report_arrival -digits 3 [get_pins $pin]
  set text [sta::redirect_string_end]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no rising arrival of $clock at $pin"
  }
  return [list $early $late]
}

# The port row's time and the register's in the launch clock path of a
# register's worst path, early (min) or late (max). Read the port from the
# path because report_arrival gives 0 there: the driving cell's delay sits
# on the port net's arcs, and the path report shows it on the port row.
proc launch_arrival {clock register min_max} {
  sta::redirect_string_begin
  report_checks -from [get_pins $register] -path_delay $min_max -format full_clock_expanded -digits 3
  set text [sta::redirect_string_end]
  set port_time ""
  foreach line [split $text \n] {
    if {![regexp {^\s*([-0-9. ]+) \^ (\S+) \((\S+)\)$} $line -> numbers name cell]} continue
    if {$port_time eq "" && $name eq $clock && $cell eq "in"} {
      set port_time [lindex $numbers end]
    } elseif {$port_time ne "" && $name eq $register} {
      return [list $port_time [lindex $numbers end]]
    }
  }
  error "no $min_max launch path of $clock from its port to $register"
}

# The port net holds the engine's pin wire, so the port is the pin's node.
set channel [open $stem.drivers w]
dict for {clock times} $arrivals {
  set register u_engine/[lindex $times 0]
  lassign [rising_arrival $clock $register] register_early register_late
  lassign [launch_arrival $clock $register min] port_early path_early
  lassign [launch_arrival $clock $register max] port_late path_late
  if {abs($path_early - $register_early) > 0.002 || abs($path_late - $register_late) > 0.002} {
    error "the launch paths reach $register at $path_early/$path_late ps, its arrival is $register_early/$register_late ps"
  }
  puts $channel [format "driver %s %s %s %.3f %.3f %.3f %.3f" $corner $clock $point \
    $port_early $port_late $register_early $register_late]
}
close $channel
