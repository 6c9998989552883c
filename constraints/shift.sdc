set core_period 10000
set fabric_period 10000
source constraints/common.sdc

# MODE

# Scan shift holds scan_mode and scan_en high.
set_case_analysis 1 [get_ports scan_mode]
# Scan shift holds scan_en high. OpenSTA passes no clock through an ICG whose test enable is held at 1, which would
# leave every register behind a clock gate unclocked, so the value is held at the scan flops' SE pins, where it selects
# the scan input, and the gates' test enables stay free: with either value they pass the clock. The synthesized netlist
# has no scan flops, and scan_en is then left free.
set scan_flop_enables [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ SDF*"] \
    -filter "lib_pin_name == SE"]
if {[llength $scan_flop_enables]} {
    set_case_analysis 1 $scan_flop_enables
}

# PORT BUDGETS

# Every port has 4 ns outside in and out. Chain 7 and the AHB ports are on ahb_hclk, the rest on clk.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set fabric_clock [at_mean_arrival ahb_hclk]

set fabric_inputs [get_ports -filter "direction == input && name != ahb_hclk" {ahb_* scan_in[7]}]
set fabric_outputs [get_ports -filter "direction == output" {ahb_* scan_out[7]}]
set_input_delay {*}$fabric_clock -max 4000 $fabric_inputs
set_input_delay {*}$fabric_clock -min 0 $fabric_inputs
set_output_delay {*}$fabric_clock -max 4000 $fabric_outputs
set_output_delay {*}$fabric_clock -min 0 $fabric_outputs

set core_inputs [get_ports -filter "direction == input" {rst_n scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] \
    scan_in[3] scan_in[4] scan_in[5] scan_in[6] vtx_* desc_* axi_*}]
set core_outputs [get_ports -filter "direction == output" {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] \
    scan_out[5] scan_out[6] vtx_* desc_* axi_*}]
set_input_delay {*}$core_clock -max 4000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 4000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs
