package require json

set database $::env(IDLE_POWER_DATABASE)
set activity $::env(IDLE_POWER_ACTIVITY)
set window $::env(IDLE_POWER_WINDOW)
set result $::env(IDLE_POWER_RESULT)
set duration_ns [expr {$::env(IDLE_POWER_TO_NS) - $::env(IDLE_POWER_FROM_NS)}]
set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
set scope activity_window/bench/dut
set least_annotated_pct 95.0

proc give_up {message} {
  puts "idle_power: $message"
  exit 1
}

foreach file [list $database $activity] {
  if {![file exists $file]} {
    give_up "no file $file"
  }
}
read_db $database
set block [ord::get_db_block]

# TYPICAL CORNER

set flavours {}
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour]} {
    dict set flavours $flavour 1
  }
}
set libraries {}
foreach flavour [dict keys $flavours] {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set found [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_TT_nldm_*.lib*]]
    if {[llength $found] == 0} {
      give_up "no typical Liberty for $group ${flavour}VT"
    }
    lappend libraries [lindex $found end]
  }
}
# The SRAMs have a typical view only.
lappend libraries $platform/lib/NLDM/fakeregfile_64x64.lib $platform/lib/NLDM/fakeregfile_128x64.lib
foreach library $libraries {
  read_liberty $library
}
read_sdc $::env(IDLE_POWER_SDC)

# The tree counts only once it is built: until then every clock port drives registers and gates directly.
set tree_built 1
foreach port {clk ahb_hclk} {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {![regexp {^(BUF|CKINV|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
      set tree_built 0
    }
  }
}
if {$tree_built} {
  set_propagated_clock [all_clocks]
}

set spef [file rootname $database].spef
if {[file exists $spef]} {
  read_spef $spef
  set parasitics "extracted, $spef"
} else {
  source $platform/setRC.tcl
  # The tree is routed mostly on M5, as the flow's clock tree step assumes. The platform's single figure for clock
  # wires has nearly three times the resistance of M5.
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement, clock wires as M5"
}

# ACTIVITY

puts "idle_power: $window window, [format %.1f $duration_ns] ns of activity from $activity"
read_vcd -scope $scope $activity

# Every signal and clock pin on a net counts, at standard cells and SRAMs alike. The timer takes the activity of
# an ungated clock pin from the clock's definition rather than from the VCD, so those pins count as annotated.
set pins 0
set annotated 0
set unannotated {}
foreach pin [get_pins */*] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  incr pins
  if {[lindex [get_property $pin activity] 2] in {vcd clock}} {
    incr annotated
  } elseif {[llength $unannotated] < 5} {
    lappend unannotated [get_full_name $pin]
  }
}
set annotated_pct [expr {$pins ? 100.0 * $annotated / $pins : 0.0}]
puts [format "idle_power: %s window, %d of %d pins annotated (%.1f%%, at least %.0f%%)%s" $window $annotated $pins \
  $annotated_pct $least_annotated_pct [expr {[llength $unannotated] ? ", not for example $unannotated" : ""}]]
if {$annotated_pct < $least_annotated_pct} {
  give_up "$window window: too few pins annotated"
}

# STANDARD-CELL POWER

# Macros are left out. The clock tree is among the standard cells.
sta::with_output_to_variable json_text { report_power -format json -digits 6 }
set groups [json::json2dict $json_text]
set figures [dict create]
foreach group {Sequential Combinational Clock Macro Pad Total} {
  dict set figures [string tolower $group]_mw [expr {1e3 * [dict get $groups $group total]}]
}
dict set figures standard_cell_mw [expr {[dict get $figures total_mw] - [dict get $figures macro_mw] - [dict get $figures pad_mw]}]
dict set figures standard_cell_leakage_mw [expr {1e3 * ([dict get $groups Sequential leakage] \
  + [dict get $groups Combinational leakage] + [dict get $groups Clock leakage])}]
dict set figures annotated_pct $annotated_pct
puts [format "idle_power: %s window, standard cells %.3f mW (sequential %.3f, combinational %.3f, clock %.3f,\
  leakage %.3f), macros %.3f mW left out" $window [dict get $figures standard_cell_mw] [dict get $figures sequential_mw] \
  [dict get $figures combinational_mw] [dict get $figures clock_mw] [dict get $figures standard_cell_leakage_mw] \
  [dict get $figures macro_mw]]
puts "idle_power: $window window at the typical corner (TT, 0.7 V, 25 C), parasitics $parasitics,\
  clocks [expr {$tree_built ? "propagated through the built tree" : "ideal, no tree built yet"}]"

set channel [open $result w]
dict for {name value} $figures {
  puts $channel "$name $value"
}
close $channel
