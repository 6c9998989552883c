source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(REPAIR_SOURCE)/6_final.odb
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_sdc $::env(REPAIR_SOURCE)/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# Pins and places of every net, to find afterwards the nets that an edit touched
proc net_shapes {} {
    set shapes [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [[$inst getMaster] getName]]
        }
        dict set shapes [$net getName] [lsort $pins]
    }
    return $shapes
}

# PARASITICS

# The final report extracted the routed database after writing it, and its parasitics are read into each corner.
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(REPAIR_SOURCE)/6_final.spef
}

# WHAT FAILS

# Setup and hold at every corner, slew and capacitance against the libraries' limits, output ports without a
# buffer, and the reset's hold in scan shift. When none of these fails, the stage changes nothing.
proc unbuffered_outputs {} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && ![regexp {^(BUF|TIE)} [[[$iterm getInst] getMaster] getName]]} {
                lappend names [$bterm getName]
            }
        }
    }
    return $names
}

report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_check_types -max_slew -max_capacitance -violators
set ::reset_hold_measure 1
set ::env(HOLD_SLACK_MARGIN) 0
source [file join [file dirname [info script]] reset_hold.tcl]
set ::reset_hold_measure 0
set ::env(HOLD_SLACK_MARGIN) $::env(REPAIR_HOLD_MARGIN)

set failing [dict create]
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
if {$setup_slack < 0} { dict set failing setup [format "%.1f ps" $setup_slack] }
if {$hold_slack < 0} { dict set failing hold [format "%.1f ps" $hold_slack] }
if {[sta::max_slew_violation_count] > 0} { dict set failing slew [sta::max_slew_violation_count] }
if {[sta::max_capacitance_violation_count] > 0} { dict set failing capacitance [sta::max_capacitance_violation_count] }
if {[llength [unbuffered_outputs]] > 0} { dict set failing port_buffers [unbuffered_outputs] }
if {$::reset_hold_worst < 0} { dict set failing reset_shift_hold [format "%.1f ps" $::reset_hold_worst] }

# REPAIR_FORCE gives the stage something to do on a database where nothing fails, to show that the routing of its
# result works: setup and hold are then repaired to 2 ps above their worst slack, which touches only the few
# worst endpoints.
set force [expr {[info exists ::env(REPAIR_FORCE)] && $::env(REPAIR_FORCE)}]
set setup_margin $::env(REPAIR_SETUP_MARGIN)
set hold_margin $::env(REPAIR_HOLD_MARGIN)
if {$force && [dict size $failing] == 0} {
    set setup_margin [format %.1f [expr {$setup_slack + 2.0}]]
    set hold_margin [format %.1f [expr {$hold_slack + 2.0}]]
    puts "REPAIR: forced, with setup margin $setup_margin ps and hold margin $hold_margin ps"
}
# ECO_EDIT is a functional change to make on the database before its repair and routing.
set edit [expr {[info exists ::env(ECO_EDIT)] && $::env(ECO_EDIT) ne ""}]
set summary [open $::env(RESULTS_DIR)/repair_summary.txt w]
if {[dict size $failing] == 0 && !$force && !$edit} {
    puts $summary "unchanged: nothing fails on the routed database"
    close $summary
    puts "REPAIR: nothing fails on the routed database, which is left unchanged"
    exit
}
dict for {what figure} $failing {
    puts $summary "failing $what $figure"
    puts "REPAIR: $what fails ($figure)"
}

# REPAIR

# Fillers leave room for the repair and come back after it. Cells that keep their place are locked through the
# legalization, so that only new and resized cells move.
set before [net_shapes]
remove_fillers
set masters [dict create]
set places [dict create]
foreach inst [$block getInsts] {
    dict set places [$inst getName] [$inst getLocation]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        dict set masters [$inst getName] [$inst getMaster]
    }
}
source [file join [file dirname [info script]] global_route.tcl]
global_route -start_incremental
if {$edit} {
    source $::env(ECO_EDIT)
}
source [file join [file dirname [info script]] port_buffers.tcl]
repair_design
# REPAIR_SETUP_ARGS narrows the moves. On the speed grade's routed database, rebuffering from the global routes
# stopped the stage (RSZ-0074, a route found to 2 of a net's 3 pins), so it sizes and swaps only.
set setup_args [expr {[info exists ::env(REPAIR_SETUP_ARGS)] ? $::env(REPAIR_SETUP_ARGS) : ""}]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 {*}$setup_args
repair_timing -hold -hold_margin $hold_margin

# The SDC written with the result is the functional one, saved before the reset's shift hold check goes in.
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
source [file join [file dirname [info script]] reset_hold.tcl]
report_checks -path_delay min -from [get_ports rst_n] -format end

set locked {}
dict for {name master} $masters {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getMaster] eq $master} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Nets whose pins changed or moved lose their wires and are routed again, and so do the nets of every cell within a
# micron of a changed one, whose pin access can change with the new neighbour (DRT-1231 in eco_1).
proc destroy_wire {net} {
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        return 1
    }
    return 0
}
set after [net_shapes]
set changed_nets 0
dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    destroy_wire [$block findNet $name]
    incr changed_nets
}
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $places $name] || [dict get $places $name] ne [$inst getLocation]
            || ([dict exists $masters $name] && [dict get $masters $name] ne [$inst getMaster])} {
        lappend changed [$inst getBBox]
    }
}
set reach [$block getDbUnitsPerMicron]
set neighbours 0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    foreach other $changed {
        if {[$box xMax] + $reach < [$other xMin] || [$other xMax] + $reach < [$box xMin]
                || [$box yMax] + $reach < [$other yMin] || [$other yMax] + $reach < [$box yMin]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
                destroy_wire [$iterm getNet]
            }
        }
        incr neighbours
        break
    }
}
# REPAIR_GRT_ARGS adds options to the incremental global route. On the speed grade's routed database (speed_8) the
# nets of 119 resized cells and their neighbours found overflow there and the stage stopped (GRT-0116); with
# -allow_congestion the detailed route below resolves it or leaves markers, and markers send it to the full route.
set grt_args [expr {[info exists ::env(REPAIR_GRT_ARGS)] ? $::env(REPAIR_GRT_ARGS) : ""}]
global_route -end_incremental {*}$grt_args

# ROUTE

# The clock tree's nets carry a non-default rule (double spacing). A new session of the router checks their routed
# wires against the supply rails under it and finds markers in routing that ended clean: on route_3 with no edit,
# 663 metal spacing markers on M1 and M2, 454 of them on clock nets and 591 against VDD or VSS; with the rule taken
# off the same pass found none (run repair_1). The rule is taken off for the routing and put back after it; the
# tree's wires keep their double spacing.
set rules [dict create]
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        dict set rules $net [$net getNonDefaultRule]
        $net setNonDefaultRule NULL
    }
}
proc route_markers {report iterations} {
    detailed_route -output_drc $report -output_maze $::env(RESULTS_DIR)/repair_maze.log \
        -droute_end_iter $iterations -verbose 1 -drc_report_iter_step 5
    set channel [open $report]
    set count [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
    return $count
}
puts "REPAIR: [llength $changed] cells changed, $changed_nets nets changed and the nets of $neighbours nearby cells\
    to route again; non-default rule off [dict size $rules] nets for the routing"
set routing incremental
set report $::env(REPORTS_DIR)/repair_route_drc.rpt
# Each of the router's passes sweeps the whole die (about 9 minutes on four threads), so the incremental route gets
# ten of them.
if {[catch {route_markers $report 10} markers]} {
    puts "REPAIR: the incremental route stopped: $markers"
    set markers -1
}

dict for {net rule} $rules {
    $net setNonDefaultRule $rule
}

# Should the incremental route stop or leave a marker, every signal net loses its wires and the block is routed
# again from its guides, with the clock tree's rule, as in the base flow's routing stage.
if {$markers != 0} {
    set routing full
    foreach net [$block getNets] {
        destroy_wire $net
    }
    puts "REPAIR: routing every signal net again from its guides"
    set markers [route_markers $report 64]
}

# The router's last report lists every marker left; a repair that leaves one stops here.
puts $summary "changed [llength $changed] cells and $changed_nets nets, $routing route, $markers markers"
close $summary
puts "REPAIR: $routing route, $markers markers"
if {$markers > 0} {
    error "the repaired database routes with $markers markers"
}
check_antennas -report_file $::env(REPORTS_DIR)/repair_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect

# RESULT

# The final report of the variant extracts and times the result.
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
