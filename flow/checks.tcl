source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set block [ord::get_db_block]
set failures {}

# CONSTRAINTS

sta::with_output_to_variable sdc_messages { read_sdc $::env(CHECK_SDC) }
puts $sdc_messages
foreach line [split $sdc_messages \n] {
    if {[string match "*not found*" $line]} {
        lappend failures "$::env(CHECK_SDC) names an object that is not found: $line"
    }
}

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
sta::with_output_to_variable setup_messages { check_setup -verbose }
puts $setup_messages
if {[string trim $setup_messages] ne ""} {
    lappend failures "check_setup: [lindex [split [string trim $setup_messages] \n] 0]"
}

# MACROS

if {[catch {check_placement -verbose} message]} {
    lappend failures "check_placement: $message"
}
set core [$block getCoreArea]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {![$inst isFixed] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro [$inst getName] is not fixed inside the core"
    }
}

# SUPPLIES

foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} connected] || $connected != 1} {
        lappend failures "check_power_grid -net $net: $connected"
    }
}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend failures "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
        }
    }
}

# RESULT

foreach failure $failures {
    puts "FAILED $failure"
}
if {[llength $failures]} {
    exit 1
}
puts "PASSED placed database checks with $::env(CHECK_SDC)"
