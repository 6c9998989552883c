# 1.1 GHZ SPEED GRADE

# The base RTL implemented again at 908 ps in the flow variant speed, with the settings of speed/config.mk on top of
# the base's. The stages and their stamps follow the base's; each stamp adds the speed grade's own files.
# SPEED_VARIANT and SPEED_ARGS let a trial run beside the committed one in a variant of its own.
SPEED_VARIANT ?= speed
SPEED_ARGS    ?=
SPEED_RESULTS = $(WORK)/results/asap7/vertex_compactor/$(SPEED_VARIANT)

ORFS_SPEED_CALL = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/speed/config.mk \
                  WORK_HOME=$(CURDIR)/$(WORK) FLOW_VARIANT=$(SPEED_VARIANT) VERILOG_FILES="$(abspath $(RTL))" $(SPEED_ARGS)
ORFS_SPEED        = $(ORFS_SPEED_CALL) DONT_USE_CELLS="$(DONT_USE)"
ORFS_SPEED_LAYOUT = $(ORFS_SPEED_CALL) DONT_USE_CELLS="$(DONT_USE_LAYOUT)"

.PHONY: speed-synth speed-floorplan speed-place speed-cts speed-grt speed-route speed-finish speed-place-report

speed-synth: $(SPEED_RESULTS)/1_synth.odb
speed-floorplan: $(SPEED_RESULTS)/2_floorplan.odb
speed-place: $(SPEED_RESULTS)/3_place.odb
speed-cts: $(SPEED_RESULTS)/4_cts.odb
speed-grt: $(SPEED_RESULTS)/5_1_grt.odb
speed-route: $(SPEED_RESULTS)/5_route.odb
speed-finish: $(SPEED_RESULTS)/6_final.gds

$(STAMPS)/$(SPEED_VARIANT)_netlist: $(STAMPS)/netlist speed/config.mk speed/abc_free_mux.script FORCE
	$(stamp)

$(STAMPS)/$(SPEED_VARIANT)_synth: $(STAMPS)/$(SPEED_VARIANT)_netlist $(SDC) speed/func.sdc FORCE
	$(stamp)

$(STAMPS)/$(SPEED_VARIANT)_floorplan: $(STAMPS)/$(SPEED_VARIANT)_synth speed/outline.tcl flow/core_area.tcl flow/pins.tcl flow/macros.tcl flow/pdn.tcl flow/scan_swap.tcl \
                           $(STAMPS)/dont_use_layout FORCE
	$(stamp)

$(STAMPS)/$(SPEED_VARIANT)_place: $(STAMPS)/$(SPEED_VARIANT)_floorplan flow/fanout.tcl flow/lane_merge_region.tcl flow/post_global_place.tcl \
                       flow/scan_stitch.tcl flow/spare_clusters.tcl flow/supply_connect.tcl speed/ready_cone.tcl FORCE
	$(stamp)

include speed/cts.mk

$(STAMPS)/$(SPEED_VARIANT)_cts: $(STAMPS)/$(SPEED_VARIANT)_place flow/cts.mk flow/cts_prepare.tcl flow/cts.tcl flow/clock_report.tcl \
                     flow/port_buffers.tcl flow/vt_swap.tcl speed/cts.mk FORCE
	$(stamp)

$(STAMPS)/$(SPEED_VARIANT)_grt: $(STAMPS)/$(SPEED_VARIANT)_cts flow/route.mk flow/global_route.tcl flow/fanout.tcl flow/global_route_post.tcl \
                     flow/reset_hold.tcl FORCE
	$(stamp)

$(STAMPS)/$(SPEED_VARIANT)_route: $(STAMPS)/$(SPEED_VARIANT)_grt FORCE
	$(stamp)

$(STAMPS)/$(SPEED_VARIANT)_finish: $(STAMPS)/$(SPEED_VARIANT)_route flow/finish.mk flow/final_report.tcl FORCE
	$(stamp)

$(SPEED_RESULTS)/1_2_yosys.v: $(STAMPS)/$(SPEED_VARIANT)_netlist
	$(ORFS_SPEED) do-yosys-canonicalize do-yosys

$(SPEED_RESULTS)/1_synth.odb: $(STAMPS)/$(SPEED_VARIANT)_synth | $(SPEED_RESULTS)/1_2_yosys.v
	cp speed/func.sdc $(SPEED_RESULTS)/1_2_yosys.sdc
	$(ORFS_SPEED) do-1_synth

$(SPEED_RESULTS)/2_floorplan.odb: $(STAMPS)/$(SPEED_VARIANT)_floorplan | $(SPEED_RESULTS)/1_synth.odb
	$(ORFS_SPEED_LAYOUT) do-floorplan

$(SPEED_RESULTS)/3_place.odb: $(STAMPS)/$(SPEED_VARIANT)_place | $(SPEED_RESULTS)/2_floorplan.odb
	$(ORFS_SPEED_LAYOUT) do-place

$(SPEED_RESULTS)/4_cts.odb: $(STAMPS)/$(SPEED_VARIANT)_cts | $(SPEED_RESULTS)/3_place.odb
	$(ORFS_SPEED_LAYOUT) $(SPEED_CTS_ARGS) do-cts

$(SPEED_RESULTS)/5_1_grt.odb: $(STAMPS)/$(SPEED_VARIANT)_grt | $(SPEED_RESULTS)/4_cts.odb
	$(ORFS_SPEED_LAYOUT) do-5_1_grt

$(SPEED_RESULTS)/5_route.odb: $(STAMPS)/$(SPEED_VARIANT)_route | $(SPEED_RESULTS)/5_1_grt.odb
	$(ORFS_SPEED_LAYOUT) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(SPEED_RESULTS)/6_final.odb: $(STAMPS)/$(SPEED_VARIANT)_finish | $(SPEED_RESULTS)/5_route.odb
	$(ORFS_SPEED_LAYOUT) do-finish

$(SPEED_RESULTS)/6_final.gds: $(SPEED_RESULTS)/6_final.odb
	$(ORFS_SPEED_LAYOUT) do-gds

speed-place-report: $(SPEED_RESULTS)/3_place.odb
	$(ORFS_SPEED) run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=report_place

# REPAIR

# As for the base: repair on the routed database with its extracted parasitics, into the variant speed_repair,
# which sign-off reads, after one clock delay buffer on each register in SPEED_CLOCK_DELAY_REGISTERS
# (speed/clock_delay.tcl).
SPEED_REPAIR_RESULTS = $(WORK)/results/asap7/vertex_compactor/$(SPEED_VARIANT)_repair
include speed/repair.mk
ORFS_SPEED_REPAIR = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/speed/config.mk \
                    WORK_HOME=$(CURDIR)/$(WORK) VERILOG_FILES="$(abspath $(RTL))" DONT_USE_CELLS="$(DONT_USE_LAYOUT)" \
                    REPAIR_SETUP_ARGS="$(SPEED_REPAIR_SETUP_ARGS)" REPAIR_GRT_ARGS="$(SPEED_REPAIR_GRT_ARGS)" \
                    ECO_EDIT=$(CURDIR)/speed/clock_delay.tcl SPEED_CLOCK_DELAY_REGISTERS='$(SPEED_CLOCK_DELAY_REGISTERS)' \
                    $(SPEED_ARGS) FLOW_VARIANT=$(SPEED_VARIANT)_repair

.PHONY: speed-repair

speed-repair: $(SPEED_REPAIR_RESULTS)/6_final.gds

$(STAMPS)/$(SPEED_VARIANT)_repair: $(STAMPS)/$(SPEED_VARIANT)_finish speed/repair.mk flow/repair.tcl \
                                   flow/port_buffers.tcl flow/reset_hold.tcl speed/clock_delay.tcl FORCE
	$(stamp)

$(SPEED_REPAIR_RESULTS)/6_1_fill.odb: $(STAMPS)/$(SPEED_VARIANT)_repair | $(SPEED_RESULTS)/6_final.gds
	rm -f $(SPEED_REPAIR_RESULTS)/repair_summary.txt
	$(ORFS_SPEED_REPAIR) run RUN_SCRIPT=$(CURDIR)/flow/repair.tcl RUN_LOG_NAME_STEM=6_repair \
	    REPAIR_SOURCE=$(CURDIR)/$(SPEED_RESULTS)
	if grep -q '^unchanged' $(SPEED_REPAIR_RESULTS)/repair_summary.txt; then \
	    for f in 6_final.odb 6_final.sdc 6_final.spef 6_final.v 6_final.gds; do \
	        cp $(SPEED_RESULTS)/$$f $(SPEED_REPAIR_RESULTS)/$$f; done; \
	    cp $(SPEED_RESULTS)/6_final.odb $@; \
	fi

$(SPEED_REPAIR_RESULTS)/6_final.odb: $(SPEED_REPAIR_RESULTS)/6_1_fill.odb
	if ! grep -q '^unchanged' $(SPEED_REPAIR_RESULTS)/repair_summary.txt; then \
	    cp $(SPEED_REPAIR_RESULTS)/6_1_fill.sdc $(SPEED_REPAIR_RESULTS)/6_final.sdc && \
	    $(ORFS_SPEED_REPAIR) do-6_report; \
	fi

$(SPEED_REPAIR_RESULTS)/6_final.gds: $(SPEED_REPAIR_RESULTS)/6_final.odb
	if ! grep -q '^unchanged' $(SPEED_REPAIR_RESULTS)/repair_summary.txt; then \
	    $(ORFS_SPEED_REPAIR) do-gds; \
	fi
