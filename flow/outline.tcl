# RELEASED OUTLINE

# The die and core are those of the released base (174.636 x 125.820 um, core from 2.16 um), which the 32-byte
# revisions and the speed grade share and the chip's floorplan holds. Sizing the core from the netlist, as
# core_area.tcl does, moved the die by 0.216 um after the 1.3 repairs removed 107 reset gates, and with it every pin.
# The sizing still runs first for its figures, and the utilization is then reported for the fixed core.
source [file join [file dirname [info script]] core_area.tcl]

set ::env(CORE_AREA) "2.160 2.160 172.476 123.660"
set ::env(DIE_AREA) "0 0 174.636 125.820"
set core_width [expr {172.476 - 2.160}]
set core_height [expr {123.660 - 2.160}]
set rows [expr {int(round($core_height / $row_height))}]
set taps [expr {$rows * (2 + int($core_width / 25.0))}]
set tap_area [expr {$taps * 0.108 * $row_height}]
utl::report [format "Released outline: core %.3f x %.3f um, starting utilization %.1f%% (target 46 +/- 1)" \
    $core_width $core_height [expr {100.0 * ($cell_area + $macro_area + $tap_area) / ($core_width * $core_height)}]]
