# Worst setup path of each path class, at one corner and mode, on a routed
# database with the sign-off parasitics: CLASS_ODB, CLASS_LIBS, CLASS_SDC,
# CLASS_SPEF, CLASS_RULES and CLASS_REPORT. A rule line of CLASS_RULES names
# a class and gives a Tcl regular expression that the path's
# "startpoint -> endpoint" must match; a path takes the first rule it
# matches, and every path must match one.
foreach lib $::env(CLASS_LIBS) {
  read_liberty $lib
}
read_db $::env(CLASS_ODB)
read_spef $::env(CLASS_SPEF)

# Port budgets count from the built tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(CLASS_SDC)
set_propagated_clock [all_clocks]

set rules {}
set stream [open $::env(CLASS_RULES)]
foreach line [split [read $stream] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {![regexp {^(\S+)\s+(.+)$} $line -> name pattern]} {
    utl::error FLW 1101 "unreadable rule line: $line"
  }
  lappend rules $name $pattern
  set count($name) 0
}
close $stream

set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
if {[llength $ends] == 0} {
  utl::error FLW 1102 "no timed path"
}
foreach path_end $ends {
  set text "[get_full_name [get_property $path_end startpoint]] -> [get_full_name [get_property $path_end endpoint]]"
  set class ""
  foreach {name pattern} $rules {
    if {[regexp -- $pattern $text]} {
      set class $name
      break
    }
  }
  if {$class eq ""} {
    utl::error FLW 1103 "no class for the path $text"
  }
  incr count($class)
  set slack [get_property $path_end slack]
  if {![info exists worst($class)] || $slack < [lindex $worst($class) 0]} {
    set worst($class) [list $slack $text $path_end]
  }
}

set report [open $::env(CLASS_REPORT) w]
puts $report [format "%-16s %9s %10s  %s" class endpoints "slack/ps" "worst path"]
foreach {name pattern} $rules {
  if {$count($name) == 0} {
    puts $report [format "%-16s %9d %10s  %s" $name 0 "-" "no path"]
    continue
  }
  puts $report [format "%-16s %9d %10.1f  %s" $name $count($name) [lindex $worst($name) 0] [lindex $worst($name) 1]]
}
close $report
foreach {name pattern} $rules {
  if {$count($name) > 0} {
    report_checks -path_delay max -through [get_property [lindex $worst($name) 2] endpoint] \
      -from [get_property [lindex $worst($name) 2] startpoint] -format full_clock_expanded -fields {fanout cap slew} \
      -digits 1 >> $::env(CLASS_REPORT).paths
  }
}
