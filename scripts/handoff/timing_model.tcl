set database $::env(HANDOFF_DATABASE)
set folder $::env(HANDOFF_FOLDER)
set corner $::env(HANDOFF_CORNER)
set library_file $folder/vertex_compactor_$corner.lib

proc give_up {message} {
  puts "handoff: $message"
  exit 1
}

foreach library $::env(HANDOFF_LIBRARIES) {
  read_liberty $library
}
read_db $database
read_spef $folder/vertex_compactor_$corner.spef

# MODEL CONSTRAINTS

# The functional SDC without its drivers and loads. write_timing_model counts a clock port's driving cell into
# every arc. With parasitics read, a set_load above the routed net's own load replaces it in the arrivals that the
# model starts from, so its load tables would add the chip's load a second time.
set channel [open $folder/vertex_compactor.func.sdc]
set sdc [read $channel]
close $channel
set lines [split $sdc \n]
set kept [lsearch -all -inline -not -regexp $lines {^set_(driving_cell|load) }]
set channel [open $folder/work/func_model.sdc w]
puts $channel [join $kept \n]
close $channel
read_sdc $folder/work/func_model.sdc
puts "handoff: $corner model from [file tail $folder/vertex_compactor.func.sdc] less\
  [expr {[llength $lines] - [llength $kept]}] set_driving_cell and set_load lines"

# A model named in HANDOFF_MODEL is compared as it stands, so that the comparison can be seen to fail on one.
if {[info exists ::env(HANDOFF_MODEL)]} {
  set library_file $::env(HANDOFF_MODEL)
  if {![file exists $library_file]} {
    give_up "no model $library_file"
  }
  puts "handoff: $corner model $library_file compared, not written"
} else {
  write_timing_model -library_name vertex_compactor_$corner -cell_name vertex_compactor $library_file
}

# COMPARISON WITH THE TIMER

# The model leaves out the derates, so the timer is compared without them.
unset_timing_derate

# Rows of a path report: {delay time description}, the delay empty on rows that give a time alone
proc report_rows {args} {
  set file $::folder/work/timing_model_$::corner.rpt
  report_checks -path_delay max -digits 3 {*}$args > $file
  set channel [open $file]
  set text [read $channel]
  close $channel
  set rows {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+(?:[\^v] )?(.*\S)\s*$} $line -> delay time description]} {
      lappend rows [list $delay $time $description]
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+([a-z].*\S)\s*$} $line -> time description]} {
      lappend rows [list "" $time $description]
    }
  }
  if {[llength $rows] == 0} {
    give_up "no path for report_checks $args"
  }
  return $rows
}

proc rows_matching {rows pattern} {
  return [lsearch -all -inline -index 2 -regexp $rows $pattern]
}

# A group of the model's Liberty text, from its opening brace to the matching closing one
proc braced {text start} {
  set open [string first "\{" $text $start]
  set depth 0
  for {set index $open} {$index < [string length $text]} {incr index} {
    switch -- [string index $text $index] {
      "\{" { incr depth }
      "\}" {
        incr depth -1
        if {$depth == 0} {
          return [string range $text $open $index]
        }
      }
    }
  }
  give_up "an unclosed group in the model"
}

# The model's value for a port and an arc towards clk: a scalar, or a load table read at the given load.
proc model_value {text port timing_type table load} {
  set start [string first "pin(\"$port\")" $text]
  if {$start < 0} {
    give_up "the model has no pin $port"
  }
  set pin [braced $text $start]
  foreach match [regexp -all -indices -inline {timing\(\)} $pin] {
    set timing [braced $pin [lindex $match 0]]
    if {![regexp {related_pin : "clk";} $timing] || ![regexp "timing_type : $timing_type;" $timing]} {
      continue
    }
    if {[regexp "$table\\(scalar\\) \\x7b\\s*values\\(\"(\[^\"\]*)\"\\);" $timing -> value]} {
      return $value
    }
    if {![regexp "$table\\(\[a-z_0-9\]*\\) \\x7b\\s*index_1\\(\"(\[^\"\]*)\"\\);\\s*values\\(\"(\[^\"\]*)\"\\);" \
          $timing -> axis values]} {
      give_up "the model's $timing_type arc of $port has no $table table"
    }
    set axis [lmap value [split $axis ,] {string trim $value}]
    set values [lmap value [split $values ,] {string trim $value}]
    set last [expr {[llength $axis] - 2}]
    for {set i 0} {$i < $last && $load > [lindex $axis [expr {$i + 1}]]} {incr i} {}
    lassign [lrange $axis $i [expr {$i + 1}]] x0 x1
    lassign [lrange $values $i [expr {$i + 1}]] y0 y1
    return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
  }
  give_up "the model has no $timing_type arc from clk to $port"
}

# CLOCK INSERTION

# The sinks as the clock report counts them: the register clock pins outside the SRAMs, and both clock pins (rclk
# and wclk) of every SRAM. write_timing_model looks only at register clock pins, which leaves out wclk.
proc clock_sinks {clock} {
  set sinks {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
      lappend sinks flops $pin
    }
  }
  foreach inst [get_cells *] {
    if {![[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
      continue
    }
    foreach pin [get_pins -of_objects $inst] {
      if {$clock in [lmap object [get_property $pin clocks] {get_name $object}]} {
        lappend sinks srams $pin
      }
    }
  }
  if {[llength $sinks] == 0} {
    give_up "$clock reaches no sink"
  }
  return $sinks
}

# A pin's clock arrival in ps after the clock edge, early (min) or late (max)
proc sink_arrival {pin analysis edge offset} {
  set arrival [get_property $pin arrival_${analysis}_$edge]
  if {![string is double -strict $arrival]} {
    give_up "[get_full_name $pin] has no $analysis $edge arrival"
  }
  return [expr {$arrival * $::time_scale - $offset}]
}

# The model's scalar for a clock pin: timing_type min_clock_tree_path or max_clock_tree_path, table cell_rise or
# cell_fall, from the positive-unate group
proc model_insertion {text port timing_type table} {
  set start [string first "pin(\"$port\")" $text]
  if {$start < 0} {
    give_up "the model has no pin $port"
  }
  set pin [braced $text $start]
  foreach match [regexp -all -indices -inline {timing\(\)} $pin] {
    set timing [braced $pin [lindex $match 0]]
    if {[regexp "timing_type : $timing_type;" $timing] && [regexp {timing_sense : positive_unate;} $timing]
        && [regexp "$table\\(scalar\\) \\x7b\\s*values\\(\"(\[^\"\]*)\"\\);" $timing -> value]} {
      return $value
    }
  }
  give_up "the model gives $port no $timing_type $table"
}

set time_scale [expr {[sta::unit_scale time] / 1e-12}]
set clocks {clk ahb_hclk}
foreach clock $clocks {
  set sinks($clock) [clock_sinks $clock]
}

# Both clocks have the default waveform, so the falling edge comes at half the period.
foreach clock $clocks {
  if {![regexp -line "^create_clock -name $clock -period (\[0-9.\]+) \\\[get_ports" $sdc -> period]} {
    give_up "[file tail $folder/vertex_compactor.func.sdc] gives $clock no plain create_clock"
  }
  set periods($clock) $period
}

# The earliest and latest sink of a clock at one edge, without derates: {arrival name} of each
proc sink_bounds {clock edge} {
  set offset [expr {$edge eq "rise" ? 0.0 : $::periods($clock) / 2}]
  set earliest {}
  set latest {}
  foreach {kind pin} $::sinks($clock) {
    set early [sink_arrival $pin min $edge $offset]
    set late [sink_arrival $pin max $edge $offset]
    if {$earliest eq "" || $early < [lindex $earliest 0]} {
      set earliest [list $early [get_full_name $pin]]
    }
    if {$latest eq "" || $late > [lindex $latest 0]} {
      set latest [list $late [get_full_name $pin]]
    }
  }
  return [list $earliest $latest]
}

# SINKS THAT THE MODEL LEAVES OUT

# write_timing_model takes a clock's min_clock_tree_path and max_clock_tree_path from the register clock pins
# (all_registers -clock_pins), which leaves out each SRAM's write clock wclk. Where a clock's earliest or latest
# sink at an edge is such a pin, the written model's scalar is set to that sink's arrival without derates, and a
# line says so. A bound that a register clock pin sets is left as written, so that the comparison below still
# judges write_timing_model's own figure there; for a bound set here it only reads back the value written. A model
# named in HANDOFF_MODEL is never changed.
proc set_model_insertion {text port timing_type table value} {
  set start [string first "pin(\"$port\")" $text]
  if {$start < 0} {
    give_up "the model has no pin $port"
  }
  set pin [braced $text $start]
  set pin_open [string first "\{" $text $start]
  foreach match [regexp -all -indices -inline {timing\(\)} $pin] {
    set timing [braced $pin [lindex $match 0]]
    if {![regexp "timing_type : $timing_type;" $timing] || ![regexp {timing_sense : positive_unate;} $timing]} {
      continue
    }
    set timing_start [expr {$pin_open + [string first "\{" $pin [lindex $match 0]]}]
    if {![regexp -indices "$table\\(scalar\\) \\x7b\\s*values\\(\"(\[^\"\]*)\"\\);" $timing -> range]} {
      break
    }
    lassign $range first last
    return [string replace $text [expr {$timing_start + $first}] [expr {$timing_start + $last}] \
      [format %.5f $value]]
  }
  give_up "the model gives $port no $timing_type $table to set"
}

if {![info exists ::env(HANDOFF_MODEL)]} {
  set channel [open $library_file]
  set written [read $channel]
  close $channel
  set changed 0
  foreach clock $clocks {
    set counted [lmap pin [all_registers -clock $clock -clock_pins] {get_full_name $pin}]
    foreach edge {rise fall} {
      lassign [sink_bounds $clock $edge] earliest latest
      set bounds [list earliest min_clock_tree_path $earliest latest max_clock_tree_path $latest]
      foreach {bound timing_type sink} $bounds {
        lassign $sink measured name
        if {$name in $counted} {
          continue
        }
        set before [model_insertion $written $clock $timing_type cell_$edge]
        set written [set_model_insertion $written $clock $timing_type cell_$edge $measured]
        incr changed
        puts [format "handoff: %s %s %s insertion (%s edge) set in the model from %.2f ps to %.2f ps, the arrival at\
          %s, which is no register clock pin" $corner $clock $bound $edge $before $measured $name]
      }
    }
  }
  if {$changed > 0} {
    set channel [open $library_file w]
    puts -nonewline $channel $written
    close $channel
  }
  puts "handoff: $changed clock insertion figures of the model set from sinks that write_timing_model leaves out"
}

set channel [open $library_file]
set model [read $channel]
close $channel
set tolerance_ps 0.5
set findings {}

# Clock to output, read at the port's own load, for which the model's table gives the timer's arrival
set output axi_awvalid
if {![regexp "pin\\(\"$output\"\\) \\x7b\\s*direction : output;\\s*capacitance : (\[0-9.\]+);" $model -> own_load]} {
  give_up "the model gives no load for $output"
}
foreach edge {rise fall} {
  set rows [report_rows -${edge}_to [get_ports $output]]
  set launch [lindex [rows_matching $rows {^clock clk \(rise edge\)$}] 0 1]
  set arrival [lindex [rows_matching $rows {^data arrival time$}] 0 1]
  if {$launch eq "" || $arrival eq ""} {
    give_up "the timer's path to $output ($edge) lacks a row"
  }
  set timer [expr {$arrival - $launch}]
  set value [model_value $model $output rising_edge cell_$edge $own_load]
  lappend findings [list "$output clock to output ($edge)" $value $timer]
}
set budget_load_ff 10.0
set budget_delay [model_value $model $output rising_edge cell_rise [expr {$own_load + $budget_load_ff}]]

# Setup of an input: its path from the port, less the capture clock's arrival, plus the register's setup time
set input axi_awready
foreach edge {rise fall} {
  set rows [report_rows -${edge}_from [get_ports $input]]
  set start [lindex [rows_matching $rows {^input external delay$}] 0 1]
  set arrival [lindex [rows_matching $rows {^data arrival time$}] 0 1]
  set capture [lindex [rows_matching $rows {^clock network delay}] 1 0]
  set setup [lindex [rows_matching $rows {setup time$}] 0 0]
  if {$start eq "" || $arrival eq "" || $capture eq "" || $setup eq ""} {
    give_up "the timer's path from $input ($edge) lacks a row"
  }
  set timer [expr {$arrival - $start - $capture - $setup}]
  set value [model_value $model $input setup_rising ${edge}_constraint 0]
  lappend findings [list "$input setup ($edge)" $value $timer]
}

set failures 0
foreach finding $findings {
  lassign $finding what value timer
  set difference [expr {$value - $timer}]
  if {abs($difference) > $tolerance_ps} {
    incr failures
  }
  puts [format "handoff: %s %s, model %.2f ps, timer %.2f ps without derates, difference %+.2f ps" $corner $what \
    $value $timer $difference]
}
puts [format "handoff: %s %s clock to output %.2f ps (rise) with no load outside, %.2f ps with %.1f fF" $corner \
  $output [lindex $findings 0 1] $budget_delay $budget_load_ff]


# Each bound in the model against the clock's sinks
foreach clock $clocks {
  foreach edge {rise fall} {
    lassign [sink_bounds $clock $edge] earliest latest
    foreach {bound timing_type sink} [list earliest min_clock_tree_path $earliest latest max_clock_tree_path $latest] {
      lassign $sink measured name
      set value [model_insertion $model $clock $timing_type cell_$edge]
      set difference [expr {$value - $measured}]
      if {abs($difference) > $tolerance_ps} {
        incr failures
      }
      puts [format "handoff: %s %s %s insertion (%s edge), model %.2f ps, sinks %.2f ps at %s without derates,\
        difference %+.2f ps" $corner $clock $bound $edge $value $measured $name $difference]
    }
  }
}

# The same sinks read again with the functional SDC's drivers, loads and derates restored, as the clock report
# reads them, must give the clock report's figures at this corner. Its table has a resolution of 0.1 ps.
if {![info exists ::env(HANDOFF_CLOCK_REPORT)] || ![file exists $::env(HANDOFF_CLOCK_REPORT)]} {
  give_up "no clock report for the $corner model"
}
set report_file $::env(HANDOFF_CLOCK_REPORT)
set channel [open $report_file]
set report [read $channel]
close $channel
set report_tolerance_ps 0.1
if {[string first "clock_report: $database at [string toupper $corner] in func mode, parasitics extracted"\
      $report] < 0} {
  give_up "[file tail $report_file] is not the clock report of $database at $corner with extracted parasitics"
}
foreach line [lsearch -all -inline -regexp $lines {^set_(driving_cell|load|timing_derate) }] {
  eval $line
}
foreach clock $clocks {
  foreach kind {flops srams} {
    set arrivals [lmap {sink pin} $sinks($clock) {
      if {$sink ne $kind} continue
      sink_arrival $pin max rise 0.0
    }]
    set listed [regexp -line "^$clock +$kind +(\[0-9\]+) +(\[0-9.\]+) +(\[0-9.\]+) +(\[0-9.\]+)" $report -> \
      count least mean most]
    if {[llength $arrivals] == 0 && !$listed} {
      continue
    }
    if {[llength $arrivals] != ($listed ? $count : 0)} {
      incr failures
      puts "handoff: $corner $clock $kind, [llength $arrivals] sinks here,\
        [expr {$listed ? $count : 0}] in the clock report"
      continue
    }
    set sorted [lsort -real $arrivals]
    set here [list [lindex $sorted 0] [expr {[tcl::mathop::+ {*}$sorted] / [llength $sorted]}] [lindex $sorted end]]
    set differences [lmap value $here figure [list $least $mean $most] {expr {$value - $figure}}]
    foreach difference $differences {
      if {abs($difference) > $report_tolerance_ps} {
        incr failures
      }
    }
    puts [format "handoff: %s %s %s with derates and drivers, %.2f / %.2f / %.2f ps (min / mean / max), clock report\
      %s / %s / %s ps, differences %+.2f / %+.2f / %+.2f ps" $corner $clock $kind {*}$here $least $mean $most \
      {*}$differences]
  }
}

if {$failures > 0} {
  give_up "$corner model differs from the timer or the clock report in $failures figures"
}
puts "handoff: [file tail $library_file] agrees with the timer and the clock's sinks within $tolerance_ps ps, and\
  the sinks with the clock report within $report_tolerance_ps ps"
