set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# SPARE CLUSTERS

# Small clusters of spare gates on a regular grid over the core, so that every register has a cluster nearby: with
# clusters every 34 x 30 um, no point of the core is more than 23 um from a cluster's centre. A grid point over a
# macro moves to the macro's nearer side, beyond its halo. The detailed placer legalizes the gates.
lassign $::env(SPARE_CLUSTERS) columns rows
set spare_mix {NAND2x1 2 NOR2x1 2 INVx1 2 AO22x1 1 AOI21x1 1}   ;# the kit has no 2:1 mux: AO22 and an INV stand in

foreach inst [$block getInsts] {
  if {[regexp {^(SDFH|DFF).*_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> kind vt]} {
    break
  }
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_$vt]
set core [$block getCoreArea]
set halo [expr {round(3.0 * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
  }
}

set pitch_x [expr {round(1.2 * $dbu)}]
set pitch_y [expr {round(0.54 * $dbu)}]
set total 0
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set centre_x [expr {round([$core xMin] + ($column + 0.5) * [$core dx] / double($columns))}]
    set centre_y [expr {round([$core yMin] + ($row + 0.5) * [$core dy] / double($rows))}]
    foreach box $macros {
      if {$centre_x > [$box xMin] - $halo && $centre_x < [$box xMax] + $halo
          && $centre_y > [$box yMin] - $halo && $centre_y < [$box yMax] + $halo} {
        set west [expr {[$box xMin] - $halo - 3 * $pitch_x}]
        set east [expr {[$box xMax] + $halo + 3 * $pitch_x}]
        set centre_x [expr {$centre_x - $west < $east - $centre_x ? $west : $east}]
      }
    }
    set cluster c[expr {$row * $columns + $column}]
    set index 0
    foreach {cell count} $spare_mix {
      for {set copy 0} {$copy < $count} {incr copy} {
        set x [expr {$centre_x + ($index % 4 - 1.5) * $pitch_x * 1.0}]
        set y [expr {$centre_y + ($index / 4 - 0.5) * $pitch_y * 1.0}]
        set x [expr {round(min(max($x, [$core xMin]), [$core xMax] - 2 * $dbu))}]
        set y [expr {round(min(max($y, [$core yMin]), [$core yMax] - $dbu))}]
        set name spare_${cluster}_$index
        set gate [odb::dbInst_create $block [$db findMaster ${cell}_ASAP7_75t_$vt] $name]
        set tie [odb::dbInst_create $block $tie_master ${name}_tie]
        set low [odb::dbNet_create $block ${name}_low]
        [$tie findITerm L] connect $low
        foreach iterm [$gate getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $low
          }
        }
        $gate setLocation $x $y
        $tie setLocation [expr {$x + [[$gate getMaster] getWidth]}] $y
        foreach inst [list $gate $tie] {
          $inst setPlacementStatus PLACED
          $inst setDoNotTouch 1
        }
        $low setDoNotTouch 1
        incr index
      }
    }
    incr total $index
    puts [format "spares: cluster %s, %d gates at (%.1f, %.1f) um" $cluster $index [expr {$centre_x / double($dbu)}] \
      [expr {$centre_y / double($dbu)}]]
  }
}
puts "spares: $total gates in [expr {$columns * $rows}] clusters, inputs tied low, dont_touch"
