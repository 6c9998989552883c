# SLVT ON THE CRITICAL CONES

# The speed grade takes SLVT onto the cells of paths with less than VT_SWAP_SLACK_PS of setup slack at SS before
# repair sizes anything, since a swap costs no area. Clock tree cells, clock gates, the register files and
# dont_touch cells keep their flavour. Swaps go in rounds of at most 2,500 cells, worst first, with timing updated
# between rounds, until no cell below the bound is left or the SLVT share reaches VT_SWAP_MAX_PCT of the cells.
set block [ord::get_db_block]
set db [ord::get_db]
set bound [expr {$::env(VT_SWAP_SLACK_PS) * 1e-12}]
set most_pct $::env(VT_SWAP_MAX_PCT)

proc vt_swap_cells {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} continue
    if {[string match TAPCELL* [$master getName]] || [string match FILL* [$master getName]]} continue
    incr cells
    if {$flavour eq "SL"} { incr slvt }
  }
  return [list $cells $slvt]
}

set swapped 0
for {set round 1} {$round <= 8} {incr round} {
  lassign [vt_swap_cells] cells slvt
  set room [expr {int($cells * $most_pct / 100.0) - $slvt}]
  set candidates {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$inst isDoNotTouch] || ![regexp {^(.*)_ASAP7_75t_(L|R)$} $name -> base flavour]} continue
    if {[regexp {^(ICG|TAPCELL|FILL|DECAP|TIE)} $name]} continue
    set twin [$db findMaster ${base}_ASAP7_75t_SL]
    if {$twin eq "NULL"} continue
    set clock 0
    set worst 1.0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      if {[$net getSigType] eq "CLOCK"} { set clock 1; break }
      set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
      if {$pin eq ""} continue
      set slack [get_property $pin slack_max]
      if {![string is double -strict $slack]} continue
      # The property is in the libraries' time unit.
      set slack [sta::time_ui_sta $slack]
      if {$slack < $worst} { set worst $slack }
    }
    if {$clock || $worst >= $bound} continue
    lappend candidates [list $worst $inst $twin]
  }
  if {[llength $candidates] == 0 || $room <= 0} break
  set candidates [lrange [lsort -real -index 0 $candidates] 0 [expr {min($room, 2500) - 1}]]
  foreach candidate $candidates {
    lassign $candidate worst inst twin
    replace_cell [$inst getName] [$twin getName]
  }
  incr swapped [llength $candidates]
  estimate_parasitics -placement
  utl::report [format "Vt swap round %d: %d cells to SLVT, worst setup slack %.1f ps" $round [llength $candidates] \
    [expr {[sta::worst_slack_cmd max] * 1e12}]]
}
lassign [vt_swap_cells] cells slvt
utl::report [format "Vt swap: %d cells to SLVT; %d of %d cells SLVT (%.1f%%)" $swapped $slvt $cells \
  [expr {100.0 * $slvt / $cells}]]
