set database $::env(HANDOFF_DATABASE)
set folder $::env(HANDOFF_FOLDER)
set mode $::env(HANDOFF_MODE)
set sdc $folder/vertex_compactor.$mode.sdc

# THREE CORNERS

# The port budgets count from the register whose clock arrival is nearest the mean at every corner loaded. With
# all three loaded, one reference pin serves SS, TT and FF alike.
define_corners ss tt ff
foreach corner {ss tt ff} {
  foreach library $::env(HANDOFF_LIBRARIES_[string toupper $corner]) {
    read_liberty -corner $corner $library
  }
}
read_db $database
foreach corner {ss tt ff} {
  read_spef -corner $corner $folder/vertex_compactor_$corner.spef
}

# MODE

# The mode's file sources the common constraints and the clock arrival helper. write_sdc resolves them into plain
# commands. The flow leaves scan_en free, the hand-off holds it as sign-off does.
unset -nocomplain ::env(SCAN_ENABLE_FREE)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
write_sdc -no_timestamp -digits 4 $sdc

# WORST SLACK

# The worst path of each path group, for each corner and analysis, which the SDC read back alone must reproduce
proc path_line {corner analysis path} {
  set clock [get_property $path endpoint_clock]
  return [format "%s %s %s %s %.2f" $corner $analysis [expr {$clock eq "" ? "unclocked" : [get_name $clock]}] \
    [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}

set channel [open $folder/work/$mode.slack w]
foreach corner {ss tt ff} {
  foreach analysis {max min} {
    foreach path [find_timing_paths -scenes $corner -path_delay $analysis -group_path_count 1] {
      puts $channel [path_line $corner $analysis $path]
    }
  }
}
close $channel
puts "handoff: [file tail $sdc] written"
