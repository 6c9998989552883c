package require json

set database $::env(HANDOFF_DATABASE)
set folder $::env(HANDOFF_FOLDER)
set activity $folder/work/idle_power/load.vcd
set report $folder/ir_drop.rpt

proc give_up {message} {
  puts "handoff: $message"
  exit 1
}

file delete $report

# Limit, SRAM power and supply as the specification and the flow give them
set channel [open $::env(HANDOFF_LIMITS)]
set limits [read $channel]
close $channel
if {![regexp -line {^ir_drop_pct\s*=\s*([0-9.]+)} $limits -> limit_pct]} {
  give_up "no ir_drop_pct in $::env(HANDOFF_LIMITS)"
}
set sram_mw [dict create]
foreach {line master milliwatts} [regexp -all -line -inline {^macro_mw\.(\S+)\s*=\s*([0-9.]+)} $limits] {
  dict set sram_mw $master $milliwatts
}
set channel [open flow/finish.mk]
set finish [read $channel]
close $channel
if {![regexp -line {^export PWR_NETS_VOLTAGES\s*=\s*VDD\s+([0-9.]+)} $finish -> supply]} {
  give_up "no VDD voltage in flow/finish.mk"
}

foreach library $::env(HANDOFF_LIBRARIES) {
  read_liberty $library
}
read_db $database
read_spef $folder/vertex_compactor_tt.spef
read_sdc $folder/vertex_compactor.func.sdc

# WORKLOAD POWER

if {![file exists $activity]} {
  give_up "no workload activity $activity"
}
read_vcd -scope activity_window/bench/dut $activity

# The register files' Liberty carries almost no power, so each counts at the specification's figure.
set srams 0
set sram_total_mw 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    if {![dict exists $sram_mw $master]} {
      give_up "no power given for the macro $master"
    }
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $sram_mw $master] * 1e-3}]
    set sram_total_mw [expr {$sram_total_mw + [dict get $sram_mw $master]}]
    incr srams
  }
}
report_power -format json > $folder/work/ir_power.json
set channel [open $folder/work/ir_power.json]
set groups [json::json2dict [read $channel]]
close $channel
set cells_mw [expr {1e3 * ([dict get $groups Total total] - [dict get $groups Macro total])}]

# SUPPLY GRID

# The platform's LEF gives M8 and M9 no resistance, which stops the analysis on the M8 straps (PSM-0021). The
# flow's final report sets the extraction rules' values in the routed database, and they are set again here so
# that the figure does not rest on that.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

# The solver feeds each net over all of the block's pins of that net, its M7 and M8 straps.
set lines {}
foreach net {VDD VSS} {
  set voltages $folder/work/$net.voltage.csv
  file delete $voltages
  analyze_power_grid -net $net -voltage_file $voltages
  set channel [open $voltages]
  gets $channel
  set nodes 0
  set worst 0.0
  while {[gets $channel line] >= 0} {
    set voltage [lindex [split $line ,] end]
    set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
    set worst [expr {max($worst, $drop)}]
    incr nodes
  }
  close $channel
  if {$nodes == 0} {
    give_up "no node voltages for $net in $voltages"
  }
  lappend lines [format "%-4s %12.2f %10.2f %10s %10d" $net [expr {1e3 * $worst}] [expr {100.0 * $worst / $supply}] \
    [format %.1f $limit_pct] $nodes]
}

set channel [open $report w]
puts $channel "Static IR drop, vertex_compactor\n"
puts $channel "Database      $database"
puts $channel "Parasitics    [file tail $folder/vertex_compactor_tt.spef], constraints [file tail $folder/vertex_compactor.func.sdc]"
puts $channel "Activity      $activity (the workload window of the idle power run)"
puts $channel [format "Power         %.3f mW in the standard cells at TT, %d SRAMs at %.1f mW in all, %.3f mW" \
  $cells_mw $srams $sram_total_mw [expr {$cells_mw + $sram_total_mw}]]
puts $channel "Supply        $supply V, fed over all of the block's VDD and VSS pins (M7 and M8 straps)"
puts $channel "Grid          M8 and M9 at 8.4e-3 and 8.9e-3 ohm/um, the extraction rules' values\n"
puts $channel [format "%-4s %12s %10s %10s %10s" net "worst mV" "worst %" "limit %" nodes]
puts $channel [join $lines \n]
close $channel
puts "handoff: [file tail $report] written"
