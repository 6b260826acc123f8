# One mode's constraints on a saved stage; the make rule reads the log
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
read_sdc $::env(CHECK_SDC)
check_setup -verbose -unconstrained_endpoints
