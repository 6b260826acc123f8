# Early abstract of the partition from its placed database: ABSTRACT_ODB,
# ABSTRACT_LIBS and ABSTRACT_SDC in, ABSTRACT_LEF and ABSTRACT_LIB out
foreach lib $::env(ABSTRACT_LIBS) {
  read_liberty $lib
}
read_db $::env(ABSTRACT_ODB)

# The model would count the port drivers into every arc, so the constraints
# are read without their set_driving_cell lines.
set source [open $::env(ABSTRACT_SDC)]
set lines [lsearch -all -inline -not -glob [split [read $source] "\n"] {set_driving_cell *}]
close $source
set copy [file rootname $::env(ABSTRACT_LIB)].sdc
set sink [open $copy w]
puts $sink [join $lines "\n"]
close $sink
read_sdc $copy

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
write_timing_model -library_name mrl_level_early $::env(ABSTRACT_LIB)
