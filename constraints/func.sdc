# The 1.1 GHz speed grade sets speed_grade_period before it reads this file.
set core_period [expr {[info exists speed_grade_period] ? $speed_grade_period : 1000}]
set fabric_period 2500
source constraints/common.sdc

# MODE

# Functional mode holds the scan controls off.
set_case_analysis 0 [get_ports scan_mode]
# The implementation flow leaves scan_en free, so that its shift paths get hold repair.
if {![info exists ::env(SCAN_ENABLE_FREE)] || $::env(SCAN_ENABLE_FREE) != 1} {
    set_case_analysis 0 [get_ports scan_en]
}

# PORT BUDGETS

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set fabric_clock [at_mean_arrival ahb_hclk]

set vertex_inputs [get_ports -filter "direction == input" vtx_*]
set_input_delay {*}$core_clock -max 400 $vertex_inputs
set_input_delay {*}$core_clock -min 0 $vertex_inputs
set_output_delay {*}$core_clock -max 450 [get_ports vtx_ready]
set_output_delay {*}$core_clock -min 0 [get_ports vtx_ready]

set descriptor_outputs [get_ports -filter "direction == output" desc_*]
set_input_delay {*}$core_clock -max 400 [get_ports desc_ready]
set_input_delay {*}$core_clock -min 0 [get_ports desc_ready]
set_output_delay {*}$core_clock -max 450 $descriptor_outputs
set_output_delay {*}$core_clock -min 0 $descriptor_outputs

set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$core_clock -max 500 $axi_inputs
set_input_delay {*}$core_clock -min 0 $axi_inputs
set_output_delay {*}$core_clock -max 550 $axi_outputs
set_output_delay {*}$core_clock -min 0 $axi_outputs

set ahb_inputs [get_ports -filter "direction == input && name != ahb_hclk" ahb_*]
set ahb_outputs [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$fabric_clock -max 1250 $ahb_inputs
set_input_delay {*}$fabric_clock -min 0 $ahb_inputs
set_output_delay {*}$fabric_clock -max 1250 $ahb_outputs
set_output_delay {*}$fabric_clock -min 0 $ahb_outputs

# Chain 7 shifts on ahb_hclk, the others on clk.
set core_scan_inputs [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max 500 $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_output_delay {*}$core_clock -max 550 $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs
set_input_delay {*}$fabric_clock -max 500 [get_ports {scan_in[7]}]
set_input_delay {*}$fabric_clock -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric_clock -max 550 [get_ports {scan_out[7]}]
set_output_delay {*}$fabric_clock -min 0 [get_ports {scan_out[7]}]

# FABRIC RESET INTO THE CORE

# ahb_hresetn also reaches the core domain through a synchronizer. That crossing starts outside the block, so its
# bound is the AHB input budget plus the crossing bound.
set_max_delay [expr {1250 + $crossing_bound}] -ignore_clock_latency -from [get_ports ahb_hresetn] -to [get_clocks clk]

# ASYNCHRONOUS RESET

# rst_n counts from the clock edge at the pin, not from the registers' mean arrival. Once the tree is built, a
# reference pin would add the whole insertion delay to the launch, which the bound below does not take back.
set_input_delay -clock clk -max 500 [get_ports rst_n]
set_input_delay -clock clk -min 0 [get_ports rst_n]
# rst_n is asynchronous and enters through the reset synchronizer. Its path keeps a bound of one core period,
# without clock latency, so the input delay leaves half a period inside the block.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# An asynchronous input has no hold relation to the clock.
set_false_path -hold -from [get_ports rst_n]
