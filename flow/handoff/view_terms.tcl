# One west input's and one east output's paths in setup and hold, at one
# corner: in flat timing, in the top alone as the view writer times it, or
# in the fitting parent on a view

set kind $::env(TERMS_KIND)
if {$kind eq "flat"} {
  source [file join [file dirname [info script]] .. common flat_timing.tcl]
} elseif {$kind eq "parent"} {
  source [file join [file dirname [info script]] readback_timing.tcl]
} else {
  foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
  }
  read_db $::env(VIEW_ODB)
  foreach sdc $::env(VIEW_SDC) {
    read_sdc $sdc
  }
  read_spef $::env(VIEW_SPEF)
  set_propagated_clock [all_clocks]
  set_input_delay 0 -clock clk [get_ports {w_req_valid w_req_data[*]}]
  set_output_delay 0 -clock clk [get_ports {e_res_valid e_res_data[*]}]
}

foreach {side port min_max name} [list from $::env(TERMS_WEST_SETUP) max west_max from $::env(TERMS_WEST_HOLD) min west_min \
                                    to $::env(TERMS_EAST_SETUP) max east_max to $::env(TERMS_EAST_HOLD) min east_min] {
  report_checks -$side [get_ports $port] -path_delay $min_max -format full_clock_expanded -digits 1 \
    -fields {slew cap} > $::env(TERMS_OUT)_$name.rpt
}
