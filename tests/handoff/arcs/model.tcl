# Writes the timing model of small.v at SS, with the inverter ahead of the first flop given in ARCS_INVERTER
foreach library $::env(ARCS_LIBRARIES) {
  read_liberty $library
}
set channel [open $::env(ARCS_HERE)/small.v]
set netlist [string map [list INV_CELL $::env(ARCS_INVERTER)] [read $channel]]
close $channel
set channel [open $::env(ARCS_WORK)/small.v w]
puts $channel $netlist
close $channel
read_verilog $::env(ARCS_WORK)/small.v
link_design small
create_clock -name clk -period 1000 [get_ports clk]
set_input_delay 100 -clock clk [get_ports {a_in b_in}]
set_output_delay 100 -clock clk [get_ports {q_out r_out}]
write_timing_model -library_name small $::env(ARCS_MODEL)
