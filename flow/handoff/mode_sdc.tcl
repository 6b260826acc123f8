# A mode's constraints on the routed layout with the tree built, at every
# corner at once: written out with every value resolved, or read back, and
# the clocks' arrival at the registers

set corners $::env(SDC_CORNERS)
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(SDC_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(SDC_ODB)
read_spef $::env(SDC_SPEF)

# With all corners loaded, the register that the port budgets count from is
# the one nearest the mean arrival at every corner, not at one alone.
set ::clock_tree_built 1
read_sdc $::env(SDC_IN)
set_propagated_clock [all_clocks]

# write_sdc names the first corner's library in every driving cell, which no
# other corner has, so the name is dropped and each corner finds its own.
if {[info exists ::env(SDC_OUT)]} {
  write_sdc -digits 4 $::env(SDC_OUT)
  set channel [open $::env(SDC_OUT)]
  set text [read $channel]
  close $channel
  regsub -all -line {^(set_driving_cell.*) -library \S+} $text {\1} text
  set channel [open $::env(SDC_OUT) w]
  puts -nonewline $channel $text
  close $channel
}

proc worst_slack {corner min_max} {
  set worst ""
  foreach end [find_timing_paths -corner $corner -path_delay $min_max -group_path_count 1] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

foreach corner $corners {
  puts [format "timing %s setup %.2f hold %.2f" $corner [worst_slack $corner max] [worst_slack $corner min]]
}

# Each clock's reference register, its early and late clock arrival, and
# the mean arrival over all registers, at every corner
if {[info exists ::env(SDC_ARRIVAL)]} {
  set channel [open $::env(SDC_ARRIVAL) w]
  puts $channel "# clock corner early_ps late_ps mean_ps reference"
  foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    set reference [dict get [at_mean_arrival $clock] -reference_pin]
    foreach corner $corners {
      with_output_to_variable text [list report_arrival -scene $corner -digits 3 $reference]
      if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "no rising arrival of $clock at [get_full_name $reference] in $corner"
      }
      puts $channel [format "%s %s %.1f %.1f %.1f %s" $clock $corner $early $late \
        [mean_clock_arrival $clock $corner] [get_full_name $reference]]
    }
  }
  close $channel
}

