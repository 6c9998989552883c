# REPAIR OF THE ROUTED SPEED GRADE

# Sizing and Vt swaps only: rebuffering from the global routes stopped the stage on this database (RSZ-0074, a route
# found to 2 of a net's 3 pins).
SPEED_REPAIR_SETUP_ARGS = -skip_buffering -skip_buffer_removal -skip_gate_cloning

# The incremental global route may leave overflow to the detailed route: with the speed_8 database it stopped the
# stage (GRT-0116).
SPEED_REPAIR_GRT_ARGS = -allow_congestion

# One clock delay buffer ahead of each of these registers, as the stage's ECO_EDIT (speed/clock_delay.tcl)
SPEED_CLOCK_DELAY_REGISTERS = master.master_busy
