# ECO REVISION

# The patched RTL is synthesized with the base's synthesis script into the flow variant eco. That netlist is the
# reference of the ECO: the routed base database is changed to match it, and sign-off proves the two equal.
ECO_SOURCE ?= build/eco/source
ECO_RESULTS = $(WORK)/results/asap7/vertex_compactor/eco
ECO_REPAIR_RESULTS = $(WORK)/results/asap7/vertex_compactor/eco_repair
ECO_RTL     = $(addprefix $(CURDIR)/$(ECO_SOURCE)/,$(RTL))

ORFS_ECO = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
           WORK_HOME=$(CURDIR)/$(WORK) FLOW_VARIANT=eco VERILOG_FILES="$(ECO_RTL)"

.PHONY: eco-synth

$(STAMPS)/eco_netlist: $(RTL) eco/rtl.patch flow/config.mk flow/synth.tcl $(STAMPS)/dont_use_synthesis FORCE
	$(stamp)

$(ECO_RESULTS)/1_2_yosys.v: $(STAMPS)/eco_netlist | $(ECO_SOURCE)/applied
	$(ORFS_ECO) DONT_USE_CELLS="$(DONT_USE)" do-yosys-canonicalize do-yosys

eco-synth: $(ECO_RESULTS)/1_2_yosys.v

# PATCH

# The patch is worked out from the netlist of the signed-off database and the reference netlist, with the
# elaborated RTL of both revisions to match registers that synthesis named differently and to find the points
# whose logic can have changed.
ECO_PATCH = build/eco/patch.tcl
ECO_LIBERTY = $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_SS_nldm_2*.lib* \
              $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib \
              $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib

.PHONY: eco-patch eco

build/eco/%_rtl.json: $(WORK)/results/asap7/vertex_compactor/%/1_2_yosys.v
	mkdir -p $(@D)
	yosys -q -p "read_rtlil $(<D)/1_1_yosys_canonicalize.rtlil; hierarchy -top vertex_compactor; proc; flatten;\
	    opt -full; write_json $@"

$(ECO_PATCH): $(ECO_RESULTS)/1_2_yosys.v $(REPAIR_RESULTS)/6_final.gds build/eco/base_rtl.json build/eco/eco_rtl.json \
              scripts/eco/make_patch.py flow/eco_abc.script
	mkdir -p build/eco/proofs
	python3 scripts/eco/make_patch.py --database $(REPAIR_RESULTS)/6_final.v --reference $(ECO_RESULTS)/1_2_yosys.v \
	    --rtl-json build/eco/eco_rtl.json --base-rtl-json build/eco/base_rtl.json --liberty $(ECO_LIBERTY) \
	    --inserted "scan_out*" --remap-depth 16 --remap-script $(CURDIR)/flow/eco_abc.script --work build/eco/proofs \
	    --out $@.new --report build/eco/patch_report.txt
	mv $@.new $@

eco-patch: $(ECO_PATCH)

# ECO DATABASE

# The patch goes onto the signed-off database in the repair stage, which then repairs what fails, legalizes the
# new and moved cells only and routes the nets that changed.
$(STAMPS)/eco: $(ECO_PATCH) flow/eco_edit.tcl flow/repair.tcl flow/port_buffers.tcl flow/reset_hold.tcl FORCE
	$(stamp)

$(ECO_RESULTS)/6_1_fill.odb: $(STAMPS)/eco
	rm -f $(ECO_RESULTS)/repair_summary.txt
	$(ORFS_LAYOUT) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/repair.tcl RUN_LOG_NAME_STEM=6_eco \
	    REPAIR_SOURCE=$(CURDIR)/$(REPAIR_RESULTS) ECO_EDIT=$(CURDIR)/flow/eco_edit.tcl ECO_PATCH=$(CURDIR)/$(ECO_PATCH)

$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ORFS_LAYOUT) FLOW_VARIANT=eco do-6_report

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb
	$(ORFS_LAYOUT) FLOW_VARIANT=eco do-gds

eco: $(ECO_REPAIR_RESULTS)/6_final.gds

# ECO REPAIR

# The incremental route of the ECO reroutes nets well beyond the patch and can cost a few picoseconds on unrelated
# paths, so the routed ECO database goes through the repair stage once more, as the base does. When nothing fails it
# is copied unchanged. Its setup margin is 25 ps, not the base's 5: the patch's nets to the spares are long, and on
# release_5's database the repair reached +5.7 ps on its estimates and -14.0 ps once routed and extracted. It
# sizes and swaps only: on release_6's database, where the patch's x1 spares drive long nets (-125.2 ps into
# master.check_end[27] before the repair, slews up to 180 ps), rebuffering from the global routes stopped the stage
# (RSZ-0074, a route found to 1 of a net's 2 pins), as it had on the speed grade's.
ECO_REPAIR_SETUP_MARGIN = 25
ECO_REPAIR_SETUP_ARGS   = -skip_buffering -skip_buffer_removal -skip_gate_cloning

$(STAMPS)/eco_repair_margin: FORCE
	$(call list_stamp,$(ECO_REPAIR_SETUP_MARGIN) $(ECO_REPAIR_SETUP_ARGS))

$(STAMPS)/eco_repair: $(STAMPS)/eco $(STAMPS)/eco_repair_margin flow/repair.tcl flow/port_buffers.tcl \
                      flow/reset_hold.tcl FORCE
	$(stamp)

$(ECO_REPAIR_RESULTS)/6_1_fill.odb: $(STAMPS)/eco_repair | $(ECO_RESULTS)/6_final.gds
	rm -f $(ECO_REPAIR_RESULTS)/repair_summary.txt
	$(ORFS_LAYOUT) FLOW_VARIANT=eco_repair run RUN_SCRIPT=$(CURDIR)/flow/repair.tcl RUN_LOG_NAME_STEM=6_repair \
	    REPAIR_SOURCE=$(CURDIR)/$(ECO_RESULTS) REPAIR_SETUP_MARGIN=$(ECO_REPAIR_SETUP_MARGIN) \
	    REPAIR_SETUP_ARGS="$(ECO_REPAIR_SETUP_ARGS)"
	if grep -q '^unchanged' $(ECO_REPAIR_RESULTS)/repair_summary.txt; then \
	    for f in 6_final.odb 6_final.sdc 6_final.spef 6_final.v 6_final.gds; do cp $(ECO_RESULTS)/$$f $(ECO_REPAIR_RESULTS)/$$f; done; \
	    cp $(ECO_RESULTS)/6_final.odb $@; \
	fi

$(ECO_REPAIR_RESULTS)/6_final.odb: $(ECO_REPAIR_RESULTS)/6_1_fill.odb
	if ! grep -q '^unchanged' $(ECO_REPAIR_RESULTS)/repair_summary.txt; then \
	    cp $(ECO_REPAIR_RESULTS)/6_1_fill.sdc $(ECO_REPAIR_RESULTS)/6_final.sdc && \
	    $(ORFS_LAYOUT) FLOW_VARIANT=eco_repair do-6_report; \
	fi

$(ECO_REPAIR_RESULTS)/6_final.gds: $(ECO_REPAIR_RESULTS)/6_final.odb
	if ! grep -q '^unchanged' $(ECO_REPAIR_RESULTS)/repair_summary.txt; then \
	    $(ORFS_LAYOUT) FLOW_VARIANT=eco_repair do-gds; \
	fi
