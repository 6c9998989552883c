# Largest distance from a register to the nearest cluster of spare gates, against SPARE_DISTANCE_MAX_UM (30 um for
# the speed grade). Spares are the cells named spare_CLUSTER_INDEX; a cluster's place is the mean of its gates'
# centres. Registers are the flops and the register files.
set database_file $::env(SPARE_DISTANCE_DATABASE)
set limit $::env(SPARE_DISTANCE_MAX_UM)

if {![file exists $database_file]} {
  puts "spare_distance: missing $database_file"
  exit 1
}
read_db $database_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set sums [dict create]
set registers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {[regexp {^spare_(.+)_\d+$} $name -> cluster]} {
    if {![$inst isPlaced]} {
      puts "spare_distance: spare $name is not placed"
      exit 1
    }
    lassign [expr {[dict exists $sums $cluster] ? [dict get $sums $cluster] : {0 0.0 0.0}}] count x_sum y_sum
    dict set sums $cluster [list [expr {$count + 1}] [expr {$x_sum + $x}] [expr {$y_sum + $y}]]
  } elseif {[$master isSequential] || [$master isBlock]} {
    lappend registers [list $name $x $y]
  }
}
if {[dict size $sums] == 0 || [llength $registers] == 0} {
  puts "spare_distance: [dict size $sums] spare clusters and [llength $registers] registers in $database_file"
  exit 1
}

set clusters {}
dict for {cluster sum} $sums {
  lassign $sum count x_sum y_sum
  lappend clusters [list $cluster [expr {$x_sum / $count}] [expr {$y_sum / $count}]]
}
set worst -1.0
foreach register $registers {
  lassign $register name x y
  set nearest ""
  set best 1e9
  foreach cluster $clusters {
    lassign $cluster cluster_name cx cy
    set distance [expr {hypot($x - $cx, $y - $cy)}]
    if {$distance < $best} {
      set best $distance
      set nearest $cluster_name
    }
  }
  if {$best > $worst} {
    set worst $best
    set worst_register $name
    set worst_cluster $nearest
  }
}
set good [expr {$worst <= $limit}]
puts [format "%-4s %-14s %d clusters, %d registers; largest distance %.1f um (%s to cluster %s), limit %.0f um" \
  [expr {$good ? "ok" : "FAIL"}] spare_distance [llength $clusters] [llength $registers] $worst $worst_register \
  $worst_cluster $limit]
exit [expr {!$good}]
