FLOW_HOME ?= /opt/orfs/flow
WORK      ?= build/flow
RTL       ?= $(sort $(wildcard rtl/*.v))
SDC        = $(sort $(wildcard constraints/*.sdc))
SIGNOFF    = signoff/vertex_compactor.toml

RESULTS = $(WORK)/results/asap7/vertex_compactor/base
REPAIR_RESULTS = $(WORK)/results/asap7/vertex_compactor/repair
LOGS    = $(WORK)/logs/asap7/vertex_compactor/base
STAMPS  = $(WORK)/stamps

# The platform resets DONT_USE_CELLS, so it is given on the command line. DFFHQx4 has no scan twin.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Once the flops are swapped, repair may size them among the SDFH cells.
DONT_USE_LAYOUT = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*

ORFS_CALL = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
            WORK_HOME=$(CURDIR)/$(WORK) VERILOG_FILES="$(abspath $(RTL))"
ORFS = $(ORFS_CALL) DONT_USE_CELLS="$(DONT_USE)"
ORFS_LAYOUT = $(ORFS_CALL) DONT_USE_CELLS="$(DONT_USE_LAYOUT)"

.PHONY: synth floorplan place cts grt route finish repair repair-demo early flow-ci place-report final-report picture \
        unit-picture FORCE

.DELETE_ON_ERROR:

synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.odb
cts: $(RESULTS)/4_cts.odb
grt: $(RESULTS)/5_1_grt.odb
route: $(RESULTS)/5_route.odb
finish: $(RESULTS)/6_final.gds
repair: $(REPAIR_RESULTS)/6_final.gds

# STAGE INPUTS

# A stamp holds the hashes of a stage's inputs and is rewritten only when they change, so a stage is redone on
# a change of content and never on a change of file time alone. Each make writes its own temporary file, so that
# two makes side by side don't take each other's.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new.$$$$ && \
	    if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi
endef

# The don't-use lists live in this file, so each is kept in a stamp of its own.
define list_stamp
	@mkdir -p $(@D)
	@echo "$(1)" > $@.new.$$$$ && \
	    if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi
endef

$(STAMPS)/dont_use_synthesis: FORCE
	$(call list_stamp,$(DONT_USE))

$(STAMPS)/dont_use_layout: FORCE
	$(call list_stamp,$(DONT_USE_LAYOUT))

$(STAMPS)/netlist: $(RTL) flow/config.mk flow/synth.tcl $(STAMPS)/dont_use_synthesis FORCE
	$(stamp)

$(STAMPS)/synth: $(STAMPS)/netlist $(SDC) FORCE
	$(stamp)

$(STAMPS)/floorplan: $(STAMPS)/synth flow/outline.tcl flow/core_area.tcl flow/pins.tcl flow/macros.tcl flow/pdn.tcl flow/scan_swap.tcl \
                     $(STAMPS)/dont_use_layout FORCE
	$(stamp)

$(STAMPS)/place: $(STAMPS)/floorplan flow/fanout.tcl flow/lane_merge_region.tcl flow/post_global_place.tcl flow/scan_stitch.tcl \
                 flow/spares.tcl flow/supply_connect.tcl FORCE
	$(stamp)

$(STAMPS)/cts: $(STAMPS)/place flow/cts.mk flow/cts_prepare.tcl flow/cts.tcl flow/clock_report.tcl flow/port_buffers.tcl FORCE
	$(stamp)

$(STAMPS)/grt: $(STAMPS)/cts flow/route.mk flow/global_route.tcl flow/fanout.tcl flow/global_route_post.tcl flow/reset_hold.tcl FORCE
	$(stamp)

$(STAMPS)/route: $(STAMPS)/grt FORCE
	$(stamp)

$(STAMPS)/finish: $(STAMPS)/route flow/finish.mk flow/final_report.tcl FORCE
	$(stamp)

$(STAMPS)/repair: $(STAMPS)/finish flow/repair.tcl flow/port_buffers.tcl flow/reset_hold.tcl FORCE
	$(stamp)

# STAGES

$(RESULTS)/1_2_yosys.v: $(STAMPS)/netlist
	$(ORFS) do-yosys-canonicalize do-yosys

$(RESULTS)/1_synth.odb: $(STAMPS)/synth | $(RESULTS)/1_2_yosys.v
	cp constraints/func.sdc $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

# The base keeps its released outline. Its settings name the sizing script, which the speed grade's settings share.
$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan | $(RESULTS)/1_synth.odb
	$(ORFS_LAYOUT) PRE_FLOORPLAN_TCL=$(CURDIR)/flow/outline.tcl do-floorplan

$(RESULTS)/3_place.odb: $(STAMPS)/place | $(RESULTS)/2_floorplan.odb
	$(ORFS_LAYOUT) do-place

$(RESULTS)/4_cts.odb: $(STAMPS)/cts | $(RESULTS)/3_place.odb
	$(ORFS_LAYOUT) do-cts

$(RESULTS)/5_1_grt.odb: $(STAMPS)/grt | $(RESULTS)/4_cts.odb
	$(ORFS_LAYOUT) do-5_1_grt

$(RESULTS)/5_route.odb: $(STAMPS)/route | $(RESULTS)/5_1_grt.odb
	$(ORFS_LAYOUT) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(RESULTS)/6_final.odb: $(STAMPS)/finish | $(RESULTS)/5_route.odb
	$(ORFS_LAYOUT) do-finish

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb
	$(ORFS_LAYOUT) do-gds

# REPAIR

# Repair on the routed database, timed with its extracted parasitics, with incremental routing of the nets it
# touched. The result is the flow variant repair, the database that sign-off reads. When nothing fails there, the
# base database's results are copied unchanged.

REPAIR_ARGS ?=

$(REPAIR_RESULTS)/6_1_fill.odb: $(STAMPS)/repair | $(RESULTS)/6_final.gds
	rm -f $(REPAIR_RESULTS)/repair_summary.txt
	$(ORFS_LAYOUT) FLOW_VARIANT=repair run RUN_SCRIPT=$(CURDIR)/flow/repair.tcl RUN_LOG_NAME_STEM=6_repair \
	    REPAIR_SOURCE=$(CURDIR)/$(RESULTS) $(REPAIR_ARGS)
	if grep -q '^unchanged' $(REPAIR_RESULTS)/repair_summary.txt; then \
	    for f in 6_final.odb 6_final.sdc 6_final.spef 6_final.v 6_final.gds; do cp $(RESULTS)/$$f $(REPAIR_RESULTS)/$$f; done; \
	    cp $(RESULTS)/6_final.odb $@; \
	fi

$(REPAIR_RESULTS)/6_final.odb: $(REPAIR_RESULTS)/6_1_fill.odb
	if ! grep -q '^unchanged' $(REPAIR_RESULTS)/repair_summary.txt; then \
	    cp $(REPAIR_RESULTS)/6_1_fill.sdc $(REPAIR_RESULTS)/6_final.sdc && \
	    $(ORFS_LAYOUT) FLOW_VARIANT=repair do-6_report; \
	fi

$(REPAIR_RESULTS)/6_final.gds: $(REPAIR_RESULTS)/6_final.odb
	if ! grep -q '^unchanged' $(REPAIR_RESULTS)/repair_summary.txt; then \
	    $(ORFS_LAYOUT) FLOW_VARIANT=repair do-gds; \
	fi

# The same stage forced on a database where nothing fails, into a variant of its own: it repairs setup and hold to
# 2 ps above their worst slack and routes the result, to show that the routing of a small repair works.
repair-demo: $(RESULTS)/6_final.gds
	rm -f $(WORK)/results/asap7/vertex_compactor/repair_demo/repair_summary.txt
	$(ORFS_LAYOUT) FLOW_VARIANT=repair_demo run RUN_SCRIPT=$(CURDIR)/flow/repair.tcl RUN_LOG_NAME_STEM=6_repair \
	    REPAIR_SOURCE=$(CURDIR)/$(RESULTS) REPAIR_FORCE=1 NUM_CORES=4

# CHECKS

early: $(RESULTS)/3_place.odb
	signoff run $(SIGNOFF) --early $(RESULTS)/3_place.odb --out build/signoff/vertex_compactor.early

# Each mode's constraints are read afresh on the placed database. Any object that they name and that is not
# found fails the check, as do unconstrained endpoints, illegal macros and unconnected supplies.
flow-ci: $(RESULTS)/3_place.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/checks.tcl RUN_LOG_NAME_STEM=checks_func CHECK_SDC=constraints/func.sdc \
	    SCAN_ENABLE_FREE=0
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/checks.tcl RUN_LOG_NAME_STEM=checks_shift CHECK_SDC=constraints/shift.sdc \
	    SCAN_ENABLE_FREE=0
	! grep -H -E "STA-0[0-9]{3} .*not found" $(LOGS)/[1-3]_*.log

# Worst paths at each corner with derates and uncertainty, design rules, cell count and Vt mix.
place-report: $(RESULTS)/3_place.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=report_place

PICTURE_STAGE ?= 3_place

# Clock arrivals, SRAM clock advance, slack and design rules on the routed and extracted database, of the base
# or (REPORT_VARIANT=repair) of the repair
REPORT_VARIANT ?= base

final-report: $(WORK)/results/asap7/vertex_compactor/$(REPORT_VARIANT)/6_final.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_final.tcl RUN_LOG_NAME_STEM=report_final FLOW_VARIANT=$(REPORT_VARIANT)

PICTURE_VARIANT ?= base

picture: $(WORK)/results/asap7/vertex_compactor/$(PICTURE_VARIANT)/$(PICTURE_STAGE).odb
	QT_QPA_PLATFORM=offscreen $(ORFS) FLOW_VARIANT=$(PICTURE_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/picture.tcl \
	    RUN_LOG_NAME_STEM=picture OR_ARGS="-gui" PICTURE_STAGE=$(PICTURE_STAGE) \
	    PICTURE=$(CURDIR)/$(WORK)/$(PICTURE_VARIANT)_$(PICTURE_STAGE).png

# Standard cells coloured by unit over the macros, with a tick for each port at the die edge. Registers take their
# unit from their names and logic from the registers that it feeds.
UNIT_PICTURE_DATABASE ?= $(REPAIR_RESULTS)/6_final.odb
UNIT_PICTURE ?= $(WORK)/units.png
UNIT_PICTURE_FOLDER = build/unit_picture

unit-picture: $(UNIT_PICTURE_DATABASE)
	@mkdir -p $(UNIT_PICTURE_FOLDER)
	UNIT_PICTURE_DATABASE=$(UNIT_PICTURE_DATABASE) UNIT_PICTURE_FOLDER=$(UNIT_PICTURE_FOLDER) UNIT_PICTURE_RTL="$(RTL)" \
	    openroad -no_init -no_splash -threads 4 -exit scripts/unit_picture/units.tcl
	klayout -b -r scripts/unit_picture/draw.py -rd shapes=$(UNIT_PICTURE_FOLDER)/shapes.txt -rd picture=$(UNIT_PICTURE) \
	    -rd picture_width=960

# FRAGMENTS

-include $(sort $(wildcard mk/*.mk))
