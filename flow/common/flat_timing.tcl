# Flat timing of the top with every partition copy in place, from the
# routed netlists and their extracted parasitics, at one corner and one mode

foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_LEVEL_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design mrl_top

set copies {}
foreach inst [get_cells -filter "ref_name == mrl_level" *] {
  lappend copies [get_full_name $inst]
}
if {[llength $copies] != 4} {
  error "expected four mrl_level copies, found [llength $copies]"
}

read_spef $::env(FLAT_TOP_SPEF)
foreach copy $copies {
  read_spef -path $copy $::env(FLAT_LEVEL_SPEF)
}

# The top's constraints of the mode, with the tree built
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# What the partition's own constraints add inside each copy: the BIST select
# register by mode, and the derate of its typical-only SRAMs.
set mode $::env(FLAT_MODE)
foreach copy $copies {
  set select [get_pins -quiet "$copy/bist_select\$*/QN"]
  if {[llength $select] == 0} {
    error "no BIST select register in $copy"
  }
  if {$mode eq "func"} {
    set_case_analysis 1 $select
  } elseif {$mode eq "bist"} {
    set_case_analysis 0 $select
  }
}
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_64x256]

# Every loaded net must carry parasitics; drivers with no load, such as an
# adder's unused carry, have none to carry
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set missing 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    puts "no parasitics on the loaded net of $name"
    incr missing
  }
}
if {$missing > 0} {
  error "$missing loaded nets without parasitics"
}

set report $::env(FLAT_REPORT)
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $report.setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $report.hold.rpt
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set setup_tns [sta::total_negative_slack -max]
set hold_tns [sta::total_negative_slack -min]
set channel [open $report.txt w]
puts $channel [format "flat %s %s setup %.1f ps (TNS %.1f) hold %.1f ps (TNS %.1f)" \
  $mode $::env(FLAT_CORNER) $setup $setup_tns $hold $hold_tns]
close $channel
puts [format "flat %s %s setup %.1f ps (TNS %.1f) hold %.1f ps (TNS %.1f)" \
  $mode $::env(FLAT_CORNER) $setup $setup_tns $hold $hold_tns]
