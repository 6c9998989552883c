# CLOCK DELAY ECO OF THE SPEED GRADE'S REPAIR STAGE

# Sourced by flow/repair.tcl as its ECO_EDIT on the routed speed grade, before the repair. Each register in
# SPEED_CLOCK_DELAY_REGISTERS (by its RTL name; synthesis adds $_DFF_P_) gets one BUFx3 on its own clock pin, at the
# pin, so that it is clocked about 20 ps later at SS; the stage then legalizes the buffer and routes the two clock
# nets that change.
#
# master.master_busy: in run release_6 the routed path from axi_awready into it missed by 9.7 ps at SS in sign-off
# (13 gates of the busy term's logic). A BUFx12 there (commit 699610d) gave +14.7 ps, but its 27.8 ps put the
# register 46.6 ps after the mean arrival, over the 45.4 ps of port skew. Read on that database with smaller
# buffers swapped in for it: BUFx2 +10.6 ps of setup and 42.3 ps of port skew at SS,
# BUFx3 +9.0 and 40.8 ps, BUFx6f +7.7 and 39.6 ps; hold into its scan input +50.5 ps at SS with the BUFx3, and its
# paths out have over 150 ps.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach register $::env(SPEED_CLOCK_DELAY_REGISTERS) {
  set name "${register}\$_DFF_P_"
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 9321 "clock_delay: no register $name"
  }
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK"} {
    utl::error FLW 9322 "clock_delay: $name has no clock net on CLK"
  }
  set pin [get_pins -quiet "$name/CLK"]
  if {[llength $pin] != 1} {
    utl::error FLW 9323 "clock_delay: the timer finds no pin $name/CLK"
  }
  lassign [$iterm getAvgXY] found x y
  insert_buffer -buffer_cell BUFx3_ASAP7_75t_L -net [get_nets -of_objects $pin] -load_pins $pin \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name clock_delay -net_name clock_delayed
  [$iterm getNet] setSigType CLOCK
  utl::report "Clock delay: one BUFx3 ahead of $name/CLK on [[$iterm getNet] getName]"
}
set_propagated_clock [all_clocks]
