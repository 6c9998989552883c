source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# GENERIC SYNTHESIS

# -nordff keeps each register that follows a memory read as a register of its own, under its own name; merged into
# the read port it came back from memory_map as an unnamed flop that the RTL check could not match.
set synth_args [concat $::env(SYNTH_ARGS) -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -nordff -run :fine {*}$synth_args
synth -top $::env(DESIGN_NAME) -nordff -run fine: {*}$synth_args
chformal -remove
opt -purge

# CLOCK GATING

# Resets and enables are taken apart and the enables found again with the reset inside them, so that a gated
# flop sees its clock while reset is asserted. clockgate compares enable nets by name, hence the clean.
dffunmap
opt_dff -nosdff
opt_merge
opt_clean
dfflegalize -cell {$_DFF_P_} 01 -cell {$_DFFE_PP_} 01
# The speed grade leaves out of the clock gates every register whose enable depends on an input named in
# CLOCK_GATE_FREE_INPUTS (its AXI ready inputs). A gate's enable must settle a setup time ahead of the gate's own
# clock, which runs well ahead of its registers' clocks, so such an input has the register's whole period only
# as a select into the register.
if {[info exists ::env(CLOCK_GATE_FREE_INPUTS)] && $::env(CLOCK_GATE_FREE_INPUTS) ne ""} {
    set inputs {}
    foreach port $::env(CLOCK_GATE_FREE_INPUTS) {
        lappend inputs w:$port
    }
    select -set free_inputs {*}$inputs {*}[lrepeat [expr {[llength $inputs] - 1}] %u]
    select -set free_cone @free_inputs {%co*:-$_DFFE_PP_[Q]:-$_DFF_P_[Q]} w:* %i
    select -set free_registers @free_cone {%co1:+$_DFFE_PP_[E]} {t:$_DFFE_PP_} %i
    select -set free_outputs @free_registers {%co1:+$_DFFE_PP_[Q]} w:* %i
    tee -o $::env(REPORTS_DIR)/synth_clock_gate_free.txt select -count @free_registers
    # clockgate converts nothing in a partly selected module, so these enables become multiplexers first.
    dffunmap -ce-only @free_registers
    select -set free_muxes @free_outputs {%ci1:+$_DFF_P_[Q]} {t:$_DFF_P_} %i {%ci1:+$_DFF_P_[D]} w:* %i \
        {%ci1:+$_MUX_[Y]} {t:$_MUX_} %i
}
clockgate -pos $::env(CLOCK_GATE_CELL) ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

# FLOPS

# Flops take the name of the register they hold, so that equivalence matches them by name.
splitnets
yosys rename -wire t:*DFF*
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt

# GATES

setundef -zero
# Mapped with the rest, the multiplexers took the ready input into the adders behind them (speed_5: -55 ps from
# axi_awready into the burst address increment), so they are mapped on their own and stay last before the flops.
if {[info exists ::env(CLOCK_GATE_FREE_INPUTS)] && $::env(CLOCK_GATE_FREE_INPUTS) ne ""} {
    abc {*}$abc_args * @free_muxes %d
    # FREE_MUX_ABC_SCRIPT maps them for area (speed_8: the delay script's x2 and SLVT picks cost 20 um2, and the
    # tree's repair sizes the few that come out critical).
    set free_mux_args $abc_args
    if {[info exists ::env(FREE_MUX_ABC_SCRIPT)] && $::env(FREE_MUX_ABC_SCRIPT) ne ""} {
        lset free_mux_args [expr {[lsearch -exact $free_mux_args -script] + 1}] $::env(FREE_MUX_ABC_SCRIPT)
    }
    abc {*}$free_mux_args @free_muxes
} else {
    abc {*}$abc_args
}
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# REPORTS

tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
