# Hold padding of the west inputs in SLVT
#
# The west input flops sit on a clock branch whose delay scales less from FF
# to SS than the reference register's, so they arrive late at FF and early at
# SS, and their window between setup and hold is narrow. RVT buffers pad hold
# at 1.9 ps of SS delay for each ps at FF, SLVT ones at 1.67, so the buffers
# between the west ports and their flops become SLVT, and hold repair adds
# SLVT buffers only.
set west_flops [get_fanout -from [get_ports {w_req_valid w_req_data[*]}] -endpoints_only]
set swapped 0
foreach inst [get_fanin -to $west_flops -only_cells] {
  if {[get_full_name $inst] eq ""} {
    continue
  }
  set master [get_property [get_lib_cells -of_objects $inst] name]
  if {![string match BUF*_ASAP7_75t_R $master] && ![string match BUF*_ASAP7_75t_L $master]} {
    continue
  }
  regsub {_(R|L)$} $master _SL slvt
  replace_cell $inst [lindex [get_lib_cells */$slvt] 0]
  incr swapped
}
utl::info FLW 1110 "west input buffers made SLVT: $swapped"

set_dont_use [get_lib_cells {*/BUF*_ASAP7_75t_R */BUF*_ASAP7_75t_L}]
