# Timing ECO on the routed database, with extracted parasitics
#
# Hold repair at global route works on estimated parasitics, which put more
# delay on the clock and on short data wires than extraction does: a west
# input of the top read +13.8 ps there and +3.7 ps once extracted. This step
# repairs hold, and setup where hold buffers cost it, on the parasitics that
# sign-off extracts, and routes only what it changed.
#
# ECO_IN, ECO_OUT: routed databases; ECO_SDC: repair constraints;
# ECO_SLOW_LIBS, ECO_FAST_LIBS: each corner's Liberty; ECO_RULES: extraction
# rules; ECO_DONT_USE; ECO_MIN_LAYER, ECO_MAX_LAYER: signal layers;
# ECO_REPAIR: the repair step; SETUP_SLACK_MARGIN, HOLD_SLACK_MARGIN;
# ECO_REPORTS: folder for the before and after figures

define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_IN)
set block [ord::get_db_block]
set reports $::env(ECO_REPORTS)
file mkdir $reports

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(ECO_DONT_USE)
source $::env(PLATFORM_DIR)/setRC.tcl

proc extract {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(ECO_RULES)
  write_spef $name
  read_spef -corner slow $name
  read_spef -corner fast $name
}

proc report_figures {stage} {
  set reports $::env(ECO_REPORTS)
  report_checks -path_delay min -corner fast -group_path_count 10 -format end > $reports/${stage}_hold_fast.rpt
  report_checks -path_delay max -corner slow -group_path_count 10 -format end > $reports/${stage}_setup_slow.rpt
  set line [format "%s: setup WNS %.1f ps at slow, hold WNS %.1f ps at fast, %.1f ps at slow" $stage \
    [worst_slack -max -corner slow] [worst_slack -min -corner fast] [worst_slack -min -corner slow]]
  utl::info FLW 970 $line
}

extract $reports/routed.spef
report_figures before

remove_fillers

# Cells that stand now keep their places: only new and resized cells move in
# legalisation, so that every other wire stays valid.
set masters {}
set held {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}

global_route -start_incremental
source $::env(ECO_REPAIR)

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    lappend changed $inst
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
    lappend changed $inst
  }
}
utl::info FLW 971 "[llength $changed] cells added or resized"
detailed_placement
foreach inst $held {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# The wires of every net on a changed cell are routed again.
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 972 "[dict size $nets] nets routed again"
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(ECO_MIN_LAYER) -top_routing_layer $::env(ECO_MAX_LAYER) \
  -output_drc $reports/eco_drc.rpt -verbose 1
check_antennas -report_file $reports/eco_antennas.log

set fillers {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
      lappend fillers [$master getName]
    }
  }
}
filler_placement $fillers
check_placement

extract $reports/eco.spef
report_figures after
write_db $::env(ECO_OUT)
