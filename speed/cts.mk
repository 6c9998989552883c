# CLOCK TREE OF THE SPEED GRADE

# The registers behind the AXI ready inputs are clocked two delay buffers (about 45 ps at SS) later than the tree
# left them (flow/ready_clock_delay.tcl): in speed_8 they were clocked up to 75 ps before the mean arrival from
# which the port budgets count, and their ready paths missed by 17.8 and 9.7 ps after routing.
SPEED_CTS_ARGS = READY_CLOCK_DELAY_INPUTS="axi_awready axi_wready" READY_CLOCK_DELAY_STAGES=2
