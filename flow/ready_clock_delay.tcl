# LATER CLOCK FOR THE READY REGISTERS

# The speed grade clocks the registers behind its AXI ready inputs (READY_CLOCK_DELAY_INPUTS) later, by
# READY_CLOCK_DELAY_STAGES delay buffers on each clock leaf that reaches them. The port budgets count from the mean
# clock arrival of all registers, and the tree clocked these registers up to 75 ps before it: in speed_8 the
# routed axi_wready path into master.k_data[176] missed by 17.8 ps with its register clocked at 331 ps against a
# reference of 406 ps. Paths from these registers had at least 40 ps of setup slack there, and that one ran
# between two of them; the next was 68 ps. The buffers go in once the tree is built and before the mode's SDC is
# read again, so that the mean, and with it every port budget, counts them, and before repair, which mends the
# hold paths into these registers.
set ready_inputs $::env(READY_CLOCK_DELAY_INPUTS)
set ready_stages $::env(READY_CLOCK_DELAY_STAGES)
set ready_buffer BUFx12_ASAP7_75t_L
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set ports {}
foreach name $ready_inputs {
  set port [get_ports -quiet $name]
  if {$port eq ""} {
    utl::error FLW 9301 "ready_clock_delay: no port $name"
  }
  lappend ports $port
}

# Every register with a timing path from one of the ready inputs
set registers [dict create]
foreach path [find_timing_paths -from $ports -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e6] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects [get_property $path endpoint]]]
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict set registers [$inst getName] $inst
  }
}
if {[dict size $registers] == 0} {
  utl::error FLW 9302 "ready_clock_delay: no register behind $ready_inputs"
}

# Their clock pins, by the leaf net that drives them
set leaves [dict create]
foreach inst [dict values $registers] {
  set iterm [$inst findITerm CLK]
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    utl::error FLW 9303 "ready_clock_delay: [$inst getName] has no clock net on CLK"
  }
  dict lappend leaves [$net getName] $iterm
}

set inserted 0
dict for {net_name iterms} $leaves {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
  }
  set location [list [expr {$x / [llength $iterms] / $dbu}] [expr {$y / [llength $iterms] / $dbu}]]
  set pins [lmap iterm $iterms {get_pins [[$iterm getInst] getName]/CLK}]
  for {set stage 0} {$stage < $ready_stages} {incr stage} {
    set net [get_nets -of_objects [lindex $pins 0]]
    insert_buffer -buffer_cell $ready_buffer -net $net -load_pins $pins -location $location \
      -buffer_name ready_clock_delay -net_name ready_clock_delayed
    incr inserted
    set new_net [[lindex $iterms 0] getNet]
    if {[$new_net getSigType] ne "CLOCK"} {
      $new_net setSigType CLOCK
    }
  }
}
utl::report [format "Ready clock delay: %d registers behind %s on %d leaf nets, %d buffers (%d a leaf)" \
  [dict size $registers] $ready_inputs [dict size $leaves] $inserted $ready_stages]
estimate_parasitics -placement
set_propagated_clock [all_clocks]
