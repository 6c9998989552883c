# Worst setup paths at SS by unit, for the speed grade's feasibility. Reads UNIT_PATHS_DATABASE with SS Liberty (the
# list in UNIT_PATHS_LIBRARIES), the functional SDC in UNIT_PATHS_SDC with clocks propagated, and the placement's
# parasitic estimate, or UNIT_PATHS_SPEF where given. Prints for each unit the endpoints under UNIT_PATHS_SLACK_PS
# and the worst slack, then each unit's worst path to UNIT_PATHS_DETAIL.
set database $::env(UNIT_PATHS_DATABASE)
set sdc $::env(UNIT_PATHS_SDC)
set threshold [expr {$::env(UNIT_PATHS_SLACK_PS) * 1e-12}]
set detail $::env(UNIT_PATHS_DETAIL)

foreach library $::env(UNIT_PATHS_LIBRARIES) {
  read_liberty $library
}
read_db $database
if {[info exists ::env(UNIT_PATHS_SPEF)] && $::env(UNIT_PATHS_SPEF) ne ""} {
  read_spef $::env(UNIT_PATHS_SPEF)
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
# The port budgets count from the registers' mean clock arrival, so the SDC is read once the clocks propagate.
read_sdc $sdc
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# UNITS

# An endpoint's unit is the first part of its register's name; the ready inputs and the clock gates' enables are
# units of their own, and so is each output port group.
proc unit_of {start end} {
  set start [string map {\\ ""} $start]
  set end [string map {\\ ""} $end]
  foreach port {axi_awready axi_wready desc_ready axi_bvalid vtx_valid} {
    if {$start eq $port} { return "input $port" }
  }
  if {[string match */ENA $end]} { return "clock gate enables" }
  if {![string match */* $end]} {
    regsub {\[.*} $end "" port
    return "output $port"
  }
  regsub {\[.*|\$.*|/.*} $end "" register
  set parts [split $register .]
  if {[llength $parts] > 1} {
    return [lindex $parts 0]
  }
  return "top $register"
}

set units [dict create]
set worst [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                    -slack_max $threshold] {
  set pins [[$path_end path] pins]
  set end [get_full_name [$path_end pin]]
  # The startpoint is an input port, or the register whose clock pin comes first after the endpoint.
  set start [get_full_name [lindex $pins end]]
  foreach pin [lrange $pins 1 end] {
    set name [get_full_name $pin]
    if {[regexp {^(.*)/(CLK|rclk|wclk)$} $name -> start]} break
  }
  set unit [unit_of $start $end]
  set slack [$path_end slack]
  dict lappend units $unit $slack
  if {![dict exists $worst $unit] || $slack < [lindex [dict get $worst $unit] 0]} {
    dict set worst $unit [list $slack $start $end [$path_end pin]]
  }
}
puts [format "%-28s %9s %11s  %s" unit endpoints "worst (ps)" "worst path"]
foreach unit [lsort [dict keys $units]] {
  lassign [dict get $worst $unit] slack start end pin
  puts [format "%-28s %9d %11.1f  %s -> %s" $unit [llength [dict get $units $unit]] [expr {$slack * 1e12}] $start $end]
}
foreach port {axi_awready axi_wready desc_ready} {
  set path [lindex [find_timing_paths -from [get_ports $port] -path_delay max] 0]
  if {$path eq ""} {
    puts "unit_paths: no path from $port"
    exit 1
  }
  puts [format "%-28s %9s %11.1f  to %s" "ready $port" - [expr {[$path slack] * 1e12}] [get_full_name [$path pin]]]
}
puts "worst setup slack [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps"

close [open $detail w]
dict for {unit entry} $worst {
  lassign $entry slack start end pin
  report_checks -to $pin -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 1 >> $detail
}
