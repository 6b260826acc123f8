# Spare cell clusters for metal-only fixes, after global placement

set block [ord::get_db_block]
set library [ord::get_db]
set pitch [ord::microns_to_dbu $::env(SPARE_PITCH)]

# Masters
set tie_master [$library findMaster $::env(SPARE_TIE)]
if {$tie_master eq "NULL"} {
  utl::error FLW 980 "no master $::env(SPARE_TIE) for the spares' tie cell"
}
set masters {}
set cluster_width [$tie_master getWidth]
foreach name $::env(SPARE_CELLS) {
  set master [$library findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 980 "no master $name for a spare cell"
  }
  lappend masters $master
  incr cluster_width [$master getWidth]
}

# Rows long enough for a whole cluster, and the area they span
set rows {}
set left 1e12
set bottom 1e12
set right -1e12
set top -1e12
foreach row [$block getRows] {
  set box [$row getBBox]
  set left [expr {min($left, [$box xMin])}]
  set bottom [expr {min($bottom, [$box yMin])}]
  set right [expr {max($right, [$box xMax])}]
  set top [expr {max($top, [$box yMax])}]
  if {[$box getDX] >= $cluster_width} {
    lappend rows $row
  }
}
if {[llength $rows] == 0} {
  utl::error FLW 981 "no row holds a spare cluster of [ord::dbu_to_microns $cluster_width] um"
}

# A grid over the rows' extent with steps of at most SPARE_PITCH. Each point
# takes the nearest row, and a point that lies over half a pitch from every
# row, deep inside a macro, gets no cluster, since its neighbours cover it.
set columns [expr {max(1, int(ceil(($right - $left) / double($pitch))))}]
set lines [expr {max(1, int(ceil(($top - $bottom) / double($pitch))))}]
set step_x [expr {($right - $left) / double($columns)}]
set step_y [expr {($top - $bottom) / double($lines)}]
set sites {}
for {set line 0} {$line < $lines} {incr line} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$left + ($column + 0.5) * $step_x}]
    set y [expr {$bottom + ($line + 0.5) * $step_y}]
    set best ""
    set best_distance 1e12
    foreach row $rows {
      set box [$row getBBox]
      set low [expr {[$box xMin] + $cluster_width / 2.0}]
      set high [expr {[$box xMax] - $cluster_width / 2.0}]
      set near_x [expr {min(max($x, $low), $high)}]
      set distance [expr {abs($near_x - $x) + abs(([$box yMin] + [$box yMax]) / 2.0 - $y)}]
      if {$distance < $best_distance} {
        set best [list $row $near_x]
        set best_distance $distance
      }
    }
    if {$best_distance <= $pitch / 2.0} {
      lappend sites $best
    }
  }
}

# Clusters: the spares side by side, every input on the cluster's own tie
# cell, all of them dont_touch so that repair keeps them
set kept {}
set cluster 0
foreach site $sites {
  lassign $site row middle
  set site_width [[$row getSite] getWidth]
  set origin [[$row getBBox] xMin]
  set x [expr {$origin + round(($middle - $cluster_width / 2.0 - $origin) / $site_width) * $site_width}]
  set y [[$row getBBox] yMin]
  set tie_net [odb::dbNet_create $block "spare_${cluster}_low"]

  set tie [odb::dbInst_create $block $tie_master "spare_${cluster}_tie"]
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $tie_net
    }
  }
  lappend kept [$tie getName]
  set cells [list $tie]

  set index 0
  foreach master $masters {
    set kind [string tolower [lindex [split [$master getName] _] 0]]
    set inst [odb::dbInst_create $block $master "spare_${cluster}_${kind}_$index"]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
    lappend kept [$inst getName]
    lappend cells $inst
    incr index
  }

  foreach inst $cells {
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x [[$inst getMaster] getWidth]
  }
  incr cluster
}

global_connect
set_dont_touch [get_cells $kept]
utl::info FLW 982 "$cluster spare clusters of [expr {[llength $masters] + 1}] cells on a\
  [ord::dbu_to_microns [expr {round($step_x)}]] x [ord::dbu_to_microns [expr {round($step_y)}]] um grid"
