# 1.1 GHZ SPEED GRADE

# The base revision's flow settings, with the changes below. The speed grade is the base's RTL implemented again at
# a core clock of 908 ps inside the base's outline, pins and M7/M8 straps.
SPEED_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(SPEED_DIR)/../flow/config.mk

# Seven threads, so that the speed grade and the base chain (eight) together take the machine's 15 cores.
export NUM_CORES = 7

export SDC_FILE      = $(SPEED_DIR)/func.sdc
export FLOW_MODE_SDC = $(SPEED_DIR)/func.sdc

# SYNTHESIS

export ABC_CLOCK_PERIOD_IN_PS = 908

# The multiplexers ahead of the registers that stay out of the clock gates are mapped for area (flow/synth.tcl),
# which keeps the starting utilization inside 46 +/- 1% (speed_7: 47.0% with the delay script).
export FREE_MUX_ABC_SCRIPT = $(SPEED_DIR)/abc_free_mux.script

# FLOORPLAN

export PRE_FLOORPLAN_TCL = $(SPEED_DIR)/outline.tcl

# PLACEMENT

# Spares in clusters on a grid of 5 x 4 over the core
export SPARE_CLUSTERS = 5 4

# Registers whose enable depends on an AXI ready input stay out of the clock gates, with the ready as the last
# select into them (flow/synth.tcl).
export CLOCK_GATE_FREE_INPUTS = axi_awready axi_wready

# The ready inputs' buffers move to their pins (flow/cts_prepare.tcl).
export READY_PIN_BUFFERS = axi_awready axi_wready desc_ready

# The cone behind axi_awready moves next to its pin after global placement (speed/ready_cone.tcl), into the box
# between the eastern queue SRAM's halo and the east edge, above y = 92.5 um.
export POST_GLOBAL_PLACE_TCL = $(SPEED_DIR)/ready_cone.tcl
export READY_CONE_INPUTS     = axi_awready
export READY_CONE_BOX        = 161.0 92.5 172.2 123.4

# SLVT goes onto the cells of paths under 50 ps of setup slack at SS before the tree's repair, up to 26% of the
# cells (flow/vt_swap.tcl); the limit is 28%, and the rest is left to the repairs. speed_7 swapped under 25 ps up
# to 20%, reached the cap, and lost 5 ps more in routing; its idle power was 5.0% against 15%.
export VT_SWAP_SLACK_PS = 50
export VT_SWAP_MAX_PCT  = 26
