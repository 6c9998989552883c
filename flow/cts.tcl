set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source /opt/signoff/sdc.tcl

estimate_parasitics -placement
set_propagated_clock [all_clocks]

# Mean of a list of {corner seconds} dictionaries, in ps, for one corner
proc corner_mean {timings corner} {
    set values {}
    foreach timing $timings {
        if {[dict exists $timing $corner]} {
            lappend values [dict get $timing $corner]
        }
    }
    return [expr {1e12 * [tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Clock arrival at a pin, {corner seconds}, midway between early and late; empty where no clock arrives
proc pin_arrival {pin} {
    set vertex [lindex [[get_pins $pin] vertices] 0]
    set timing [lindex [dict values [::clock_arrival::at_vertex $vertex rise 1]] 0]
    if {![dict exists $timing slow] || ![dict exists $timing fast]} {
        return ""
    }
    return $timing
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc register_arrivals {} {
    return [dict values [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]]
}

# GATED TREES

# The tree builder balances each gate's tree on its own. Behind one root gate the leaf gates' registers came out up
# to 27 ps before the registers on the root gate's own tree, and the trees of the gates on the clock net (the four
# root gates and the leaf gates of the ungated logic) up to 80 ps apart. Delay buffers ahead of the early leaf
# gates, then ahead of the early gates on the clock net, bring each group's mean up to the later one's.
proc gates_above {iterm} {
    set gates {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            lappend gates $inst
            set net [[$inst findITerm CLK] getNet]
        } elseif {[string match BUF* $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    return $gates
}

# Mean arrival at SS of the registers behind each gate, both of the gate's own tree (key: gate) and of each root
# gate's whole tree (key: root gate, tree)
proc gate_means {} {
    set block [ord::get_db_block]
    set insts [dict create]
    foreach inst [$block getInsts] {
        dict set insts [string map {\\ ""} [$inst getName]] $inst
    }
    set arrivals [dict create]
    dict for {pin timing} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
        set name [get_full_name $pin]
        set inst [dict get $insts [string range $name 0 [string last / $name]-1]]
        set gates [gates_above [$inst findITerm CLK]]
        if {[llength $gates] == 0} continue
        dict lappend arrivals [list [lindex $gates 0] own] $timing
        dict lappend arrivals [list [lindex $gates end] tree] $timing
    }
    return [dict map {key timings} $arrivals {corner_mean $timings slow}]
}

set ::delay_buffer BUFx12_ASAP7_75t_L
set step 24.0          ;# one delay buffer at SS, ps

proc delay_gate {gate count} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set location [lmap value [lrange [[$gate findITerm CLK] getAvgXY] 1 2] {expr {$value / double($dbu)}}]
    set name [string map {. _ \\ "" [ "" ] ""} [$gate getName]]
    for {set index 0} {$index < $count} {incr index} {
        set pin [get_pins [$gate getName]/CLK]
        insert_buffer -buffer_cell $::delay_buffer -net [get_nets -of_objects $pin] -load_pins $pin \
            -location $location -buffer_name ${name}_delay -net_name ${name}_delayed
    }
}

set means [gate_means]
set leaf_buffers 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || ![dict exists $means [list $inst own]]} continue
    set root [lindex [gates_above [$inst findITerm CLK]] end]
    if {$root eq "" || ![dict exists $means [list $root own]]} continue
    set count [expr {int(round(([dict get $means [list $root own]] - [dict get $means [list $inst own]]) / $step))}]
    if {$count > 0} {
        delay_gate $inst $count
        incr leaf_buffers $count
    }
}
estimate_parasitics -placement
utl::report "$leaf_buffers delay buffers ahead of leaf gates"

set means [gate_means]
set roots [dict create]
dict for {key mean} $means {
    if {[lindex $key 1] eq "tree"} {
        dict set roots [lindex $key 0] $mean
    }
}
set latest [tcl::mathfunc::max {*}[dict values $roots]]
dict for {gate mean} $roots {
    set count [expr {int(round(($latest - $mean) / $step))}]
    utl::report [format "Tree of %s at %.1f ps, %d delay buffers ahead of it" [$gate getName] $mean $count]
    delay_gate $gate $count
}
estimate_parasitics -placement
set means [gate_means]
dict for {gate mean} $roots {
    utl::report [format "Tree of %s now at %.1f ps" [$gate getName] [dict get $means [list $gate tree]]]
}

# SRAM CLOCK PINS

# Each SRAM samples its inputs about 80 ps at SS ahead of the registers, which is 45 ps at FF, to cover the
# macro's 50 ps hold without a buffer on every input. A pin goes back on the nearest net of its own gated tree
# whose driver leaves room for one buffer before that time.
set advance 90.0
set least_advance 80.0
set least_fast_advance 50.0
set fast_ratio 0.57          ;# clock buffer delay at FF over SS
set buffer_delay 20.0
set buffer_cell BUFx12_ASAP7_75t_L
set register_mean [corner_mean [register_arrivals] slow]
utl::report [format "Register clock arrival at SS %.1f ps" $register_mean]

# The net under root whose driver is nearest to (x, y) among those whose clock arrives by wanted (ps at SS)
proc tree_net_near {root wanted x y} {
    set best ""
    set best_distance 0
    set pending [list $root]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]] \
                    && ![string match sram_clock_buffer* [$inst getName]]} {
                lappend pending [[$inst findITerm Y] getNet]
            }
            if {![$iterm isOutputSignal]} continue
            set timing [pin_arrival [$inst getName]/[[$iterm getMTerm] getName]]
            if {$timing eq ""} continue
            set arrival [expr {1e12 * [dict get $timing slow]}]
            if {$arrival > $wanted} continue
            lassign [$iterm getAvgXY] found driver_x driver_y
            set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    return $best
}

# Pins of one SRAM pair on one gated net share a buffer at their channel.
set groups [dict create]
foreach entry $::sram_clock_pins {
    lassign $entry inst_name pin_name net_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    lassign [$iterm getAvgXY] found x y
    set key [list $net_name [expr {round($x / (30.0 * $dbu))}] [expr {round($y / (30.0 * $dbu))}]]
    dict lappend groups $key [list $iterm $x $y]
}

set sram_buffers [dict create]
dict for {key members} $groups {
    set root [$block findNet [lindex $key 0]]
    set x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]
    set y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / [llength $members]}]
    set net [tree_net_near $root [expr {$register_mean - $advance - $buffer_delay}] $x $y]
    if {$net eq ""} {
        utl::error FLW 811 "No net under [$root getName] has its clock early enough for an SRAM"
    }
    foreach member $members {
        [lindex $member 0] connect $net
    }
    dict set sram_buffers sram_clock_buffer_[dict size $sram_buffers] [list $root $net $x $y $members]
}
estimate_parasitics -placement

dict for {name group} $sram_buffers {
    lassign $group root net x y members
    set pins [lmap member $members {get_pins [[[lindex $member 0] getInst] getName]/[[[lindex $member 0] getMTerm] getName]}]
    insert_buffer -buffer_cell $buffer_cell -net [get_nets [$net getName]] -load_pins $pins \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name $name -net_name ${name}_net
}
estimate_parasitics -placement

# The wire to each buffer is only known once it is placed, so a group that still arrives late moves up its tree
# by what it lacks.
foreach pass {1 2 3} {
    set arrivals [register_arrivals]
    set register_mean [corner_mean $arrivals slow]
    set fast_mean [corner_mean $arrivals fast]
    set moved 0
    dict for {name group} $sram_buffers {
        lassign $group root net x y members
        set lacking -1.0
        foreach member $members {
            set iterm [lindex $member 0]
            set arrival [pin_arrival [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            if {$arrival eq ""} continue
            set slow_lacking [expr {1e12 * [dict get $arrival slow] - ($register_mean - $least_advance)}]
            set fast_lacking [expr {1e12 * [dict get $arrival fast] - ($fast_mean - $least_fast_advance)}]
            set lacking [expr {max($lacking, $slow_lacking, $fast_lacking / $fast_ratio)}]
        }
        if {$lacking <= 0} continue

        set driver [net_driver $net]
        set driver_timing [pin_arrival [[$driver getInst] getName]/[[$driver getMTerm] getName]]
        if {$driver_timing eq ""} continue
        set driver_arrival [expr {1e12 * [dict get $driver_timing slow]}]
        set earlier [tree_net_near $root [expr {$driver_arrival - $lacking - 5.0}] $x $y]
        if {$earlier eq "" || $earlier eq $net} continue
        set buffer [[net_driver [[lindex $members 0 0] getNet]] getInst]
        set input [$buffer findITerm A]
        $input disconnect
        $input connect $earlier
        dict set sram_buffers $name [list $root $earlier $x $y $members]
        utl::report [format "%s lacked %.1f ps, moved from %s to %s" [$buffer getName] $lacking [$net getName] [$earlier getName]]
        incr moved
    }
    if {$moved == 0} break
    estimate_parasitics -placement
}

# CLOCK PIN SLEW

# A register that placement pulled away from its cluster hangs on a long leaf wire, and its clock pin misses the
# slew limit of 60 ps at TT. It gets a buffer of its own at its pin, fed from a net of its tree that arrives one
# buffer earlier near it.
proc gate_net_above {iterm} {
    set net [$iterm getNet]
    while {1} {
        set driver [net_driver $net]
        if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return $net
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

# The net under root, other than skip, whose driver's clock arrives nearest to target (ps at SS), counting 0.5 ps
# for each um of distance from (x, y)
proc tree_net_at {root skip target x y} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set best ""
    set best_cost 0
    set pending [list $root]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]] \
                    && ![string match sram_clock_buffer* [$inst getName]] && ![string match clock_pin_buffer* [$inst getName]]} {
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
        set driver [net_driver $net]
        if {$driver eq "" || $net eq $skip} continue
        set timing [pin_arrival [[$driver getInst] getName]/[[$driver getMTerm] getName]]
        if {$timing eq ""} continue
        set arrival [expr {1e12 * [dict get $timing slow]}]
        lassign [$driver getAvgXY] found driver_x driver_y
        set cost [expr {abs($arrival - $target) + 0.5 * (abs($driver_x - $x) + abs($driver_y - $y)) / $dbu}]
        if {$best eq "" || $cost < $best_cost} {
            set best $net
            set best_cost $cost
        }
    }
    return $best
}

set slew_limit 55.0          ;# at SS, ps
set slow_sinks {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set pin [get_pins [$inst getName]/CLK]
    set slew [get_property $pin slew_max]
    if {$slew <= $slew_limit} continue
    set iterm [$inst findITerm CLK]
    lassign [$iterm getAvgXY] found x y
    set timing [pin_arrival [$inst getName]/CLK]
    if {$timing eq ""} continue
    set arrival [expr {1e12 * [dict get $timing slow]}]
    set net [tree_net_at [gate_net_above $iterm] [$iterm getNet] [expr {$arrival - $buffer_delay}] $x $y]
    if {$net eq ""} continue
    $iterm connect $net
    lappend slow_sinks [list $inst $net $x $y $slew $arrival]
}
estimate_parasitics -placement
foreach sink $slow_sinks {
    lassign $sink inst net x y slew arrival
    insert_buffer -buffer_cell $buffer_cell -net [get_nets [$net getName]] -load_pins [get_pins [$inst getName]/CLK] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name clock_pin_buffer \
        -net_name clock_pin_net
}
estimate_parasitics -placement
set_propagated_clock [all_clocks]

# As for the SRAMs, a buffer that lands more than 10 ps away from the sink's old arrival moves to another net.
foreach pass {1 2 3} {
    set moved 0
    foreach sink $slow_sinks {
        lassign $sink inst net x y slew arrival
        set timing [pin_arrival [$inst getName]/CLK]
        if {$timing eq ""} continue
        set off [expr {1e12 * [dict get $timing slow] - $arrival}]
        if {abs($off) <= 10.0} continue
        set buffer [[net_driver [[$inst findITerm CLK] getNet]] getInst]
        set input [$buffer findITerm A]
        set current [$input getNet]
        set driver_timing [pin_arrival [[[net_driver $current] getInst] getName]/[[[net_driver $current] getMTerm] getName]]
        if {$driver_timing eq ""} continue
        set better [tree_net_at [gate_net_above $input] $current [expr {1e12 * [dict get $driver_timing slow] - $off}] $x $y]
        if {$better eq ""} continue
        $input disconnect
        $input connect $better
        utl::report [format "%s was %.1f ps off, moved from %s to %s" [$buffer getName] $off [$current getName] [$better getName]]
        incr moved
    }
    if {$moved == 0} break
    estimate_parasitics -placement
    set_propagated_clock [all_clocks]
}
foreach sink $slow_sinks {
    lassign $sink inst net x y slew arrival
    set timing [pin_arrival [$inst getName]/CLK]
    set now [expr {$timing eq "" ? "no clock" : [format "%.1f ps" [expr {1e12 * [dict get $timing slow]}]]}]
    utl::report [format "%s/CLK had %.1f ps of slew at %.1f ps, now %.1f ps at %s from %s" [$inst getName] $slew \
        $arrival [get_property [get_pins [$inst getName]/CLK] slew_max] $now [$net getName]]
}

# MODE CONSTRAINTS

# The port budgets now count from the registers' mean clock arrival, so the mode's SDC is read again.
set ::clock_tree_built 1
source $::env(FLOW_MODE_SDC)
estimate_parasitics -placement

# scan_en is free here so that shift paths get hold repair. It changes only in scan shift, whose 10 ns period
# the shift mode's own timing judges, so its setup at 1 GHz is left out of repair here.
if {[info exists ::env(SCAN_ENABLE_FREE)] && $::env(SCAN_ENABLE_FREE) == 1} {
    set_false_path -setup -from [get_ports scan_en]
}

source [file join [file dirname [info script]] port_buffers.tcl]
estimate_parasitics -placement

# REPAIR

# The speed grade first takes SLVT onto its critical cones (VT_SWAP_SLACK_PS).
if {[info exists ::env(VT_SWAP_SLACK_PS)]} {
    source [file join [file dirname [info script]] vt_swap.tcl]
}
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORT

source [file join [file dirname [info script]] clock_report.tcl]
