# GLOBAL PLACEMENT HOOK OF THE SPEED GRADE

# The address channel's issue logic next to its ready input. Every cell in the fan-out of READY_CONE_INPUTS up to
# and including the first registers (about 150 registers and 440 gates behind axi_awready) moves into
# READY_CONE_BOX (x0 y0 x1 y1 in um), keeping the cells' order in x and in y. Global placement had put that cone
# some 90 um from the pin, next to the W channel: at the clock tree stage of run release_6 (commit 3b1cdd0) the path
# from axi_awready into master.master_busy spent 25 ps in its two long wires and the path into the burst address
# 150 ps in buffers along the issue enable, and the first missed by 44.9 ps after the tree's repair with its
# register clocked near the mean arrival. The box lies between the eastern queue SRAM's halo and the east edge, beside
# the address channel's pins, where that placement had left 12.4 um2 of cells in 346 um2. The detailed placer
# legalizes the moved cells, and the scan chains are stitched after the move.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $::env(READY_CONE_BOX) box_x0 box_y0 box_x1 box_y1

set cone [dict create]
foreach name $::env(READY_CONE_INPUTS) {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    utl::error FLW 9311 "ready_cone: no net on port $name"
  }
  set queue [list [$bterm getNet]]
  set seen [dict create [[$bterm getNet] getName] 1]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[dict exists $cone [$inst getName]]} {
        continue
      }
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      dict set cone [$inst getName] $inst
      # A register or clock gate ends the cone.
      if {[$master isSequential] || [string match ICG* [$master getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && ![dict exists $seen [[$output getNet] getName]]} {
          dict set seen [[$output getNet] getName] 1
          lappend queue [$output getNet]
        }
      }
    }
  }
}

set movable [lmap inst [dict values $cone] {
  expr {[$inst getPlacementStatus] in {PLACED UNPLACED SUGGESTED} ? $inst : [continue]}
}]
set registers 0
foreach inst $movable {
  if {[[$inst getMaster] isSequential]} {
    incr registers
  }
}
if {$registers == 0} {
  utl::error FLW 9312 "ready_cone: no register behind $::env(READY_CONE_INPUTS)"
}

# The cone's extent now, from the cells' lower left corners
set xs [lmap inst $movable {lindex [$inst getLocation] 0}]
set ys [lmap inst $movable {lindex [$inst getLocation] 1}]
set x_min [tcl::mathfunc::min {*}$xs]
set x_max [tcl::mathfunc::max {*}$xs]
set y_min [tcl::mathfunc::min {*}$ys]
set y_max [tcl::mathfunc::max {*}$ys]
utl::report [format "Ready cone: %d cells (%d registers) behind %s over %.1f..%.1f x %.1f..%.1f um" \
  [llength $movable] $registers $::env(READY_CONE_INPUTS) \
  [expr {double($x_min) / $dbu}] [expr {double($x_max) / $dbu}] [expr {double($y_min) / $dbu}] [expr {double($y_max) / $dbu}]]

proc ready_cone_map {value low high target_low target_high} {
  if {$high == $low} {
    return [expr {($target_low + $target_high) / 2.0}]
  }
  return [expr {$target_low + double($value - $low) / ($high - $low) * ($target_high - $target_low)}]
}

foreach inst $movable {
  lassign [$inst getLocation] x y
  set master [$inst getMaster]
  set new_x [ready_cone_map $x $x_min $x_max [expr {$box_x0 * $dbu}] [expr {$box_x1 * $dbu - [$master getWidth]}]]
  set new_y [ready_cone_map $y $y_min $y_max [expr {$box_y0 * $dbu}] [expr {$box_y1 * $dbu - [$master getHeight]}]]
  $inst setLocation [expr {round($new_x)}] [expr {round($new_y)}]
  $inst setPlacementStatus PLACED
}
utl::report [format "Ready cone: %d cells moved into %.1f..%.1f x %.1f..%.1f um" [llength $movable] \
  $box_x0 $box_x1 $box_y0 $box_y1]

# The base's hook: the lane merge's blockage off, scan chains and spares
source [file join [file dirname [file dirname [file normalize [info script]]]] flow post_global_place.tcl]
