set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK WIRES

# The tree is routed on M4 to M7, most of it on M5. The platform's single figure for clock wires has nearly three
# times the resistance of M5, which makes the tree builder insert buffers far more often than the wires need.
set_wire_rc -clock -layer M5

# ROOT GATES

# The four root gates of the RTL sit in a row a few rows north of the clock pin, so that the ungated tree up to
# them is short and every gated tree starts from the root. Each drives the trunk of its own tree from there, so it
# takes the strongest plain ICG of the flops' Vt in place of the RTL's ICGx1.
set gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_L]
set clock_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set clock_x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]
set row_y [expr {[[$block getCoreArea] yMin] + round(4 * 0.27 * $dbu)}]

set root_gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [string match *_gate.gate [$inst getName]]} {
        lappend root_gates $inst
    }
}
if {[llength $root_gates] != 4} {
    utl::error FLW 810 "Found [llength $root_gates] root clock gates, expected 4"
}
set step [expr {round(2.7 * $dbu)}]
set x [expr {$clock_x - 2 * $step}]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $root_gates] {
    $inst swapMaster $gate_master
    $inst setLocation $x $row_y
    $inst setPlacementStatus PLACED
    utl::report [format "Root gate %s at (%.2f, %.2f) um" [$inst getName] [expr {$x / double($dbu)}] \
        [expr {$row_y / double($dbu)}]]
    incr x $step
}

# SRAM CLOCK PINS

# The SRAM clock pins leave their gated nets while the tree is built, so that the tree balances the registers
# alone. The script after the tree hangs each pin back on the tree where its clock arrives early enough.
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach name {rclk wclk} {
        set iterm [$inst findITerm $name]
        lappend ::sram_clock_pins [list [$inst getName] $name [[$iterm getNet] getName]]
        $iterm disconnect
    }
}
utl::report "Took [llength $::sram_clock_pins] SRAM clock pins off the tree"

# READY INPUT BUFFERS

# In the speed grade the input buffer of each port in READY_PIN_BUFFERS moves to its pin and takes the strongest
# SLVT buffer, so that the long wire from the pin to the enable logic is driven from inside the block rather than
# by the outside driver through the pin (axi_awready: 77 um, 50 ps at the pin and 75 ps of slew at SS). The
# detailed placement after the tree legalizes it.
if {[info exists ::env(READY_PIN_BUFFERS)]} {
    set strong [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
    set core [$block getCoreArea]
    foreach port $::env(READY_PIN_BUFFERS) {
        set bterm [$block findBTerm $port]
        set loads [expr {$bterm eq "NULL" ? {} : [[$bterm getNet] getITerms]}]
        if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
            utl::error FLW 811 "Ready input $port does not drive a single input buffer"
        }
        set buffer [[lindex $loads 0] getInst]
        set pin [[lindex [$bterm getBPins] 0] getBBox]
        set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        $buffer swapMaster $strong
        set x [expr {min(max([$pin xMin] - [$strong getWidth], [$core xMin]), [$core xMax] - [$strong getWidth])}]
        set y [expr {min(max($pin_y - [$strong getHeight] / 2, [$core yMin]), [$core yMax] - [$strong getHeight])}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        utl::report [format "Input buffer %s of %s at (%.2f, %.2f) um" [$buffer getName] $port \
            [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
}
