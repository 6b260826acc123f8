# Scan flop swap, after the floorplan

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 910 "no scan_en net to connect the scan flops to"
}

# Each DFFHQNx<n> becomes SDFHx<n> of the same threshold voltage, with the
# same D, CLK and QN. swapMaster refuses a master with more pins, so the flop
# is rebuilt under its own name. SI stays open until the chains are stitched.
set swapped 0
set left {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavour]} {
    if {[regexp {^DFF|^DHL|^DLL} $master_name]} {
      lappend left "[$inst getName] ($master_name)"
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    utl::error FLW 911 "no scan twin SDFHx${drive}_ASAP7_75t_$flavour for [$inst getName]"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# A flop without a scan twin would break a chain, so it stops the flow.
if {[llength $left]} {
  utl::error FLW 912 "flops without a scan twin: [join [lrange $left 0 9] {, }]"
}
utl::info FLW 913 "swapped $swapped flops for scan flops"
