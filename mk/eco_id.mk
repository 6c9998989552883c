# ID REVISION

# The ID revision is the 32-byte revision with its own ID value, made by a metal-only change of the 1.0 ECO
# database. Its RTL is synthesized into the flow variant eco_id as the reference that sign-off proves the changed
# database against. The 1.0 ECO database is the start and is read, never written.
ECO_ID_RESULTS = $(WORK)/results/asap7/vertex_compactor/eco_id
ECO_ID_START  ?= $(WORK)/results/asap7/vertex_compactor/eco_repair
ECO_ID_WORK    = build/eco_id
ECO_ID_RTL     = $(addprefix $(CURDIR)/$(ECO_ID_SOURCE)/,$(RTL))
ECO_ID_THREADS = 4
ECO_ID_LEF     = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
                 asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
                 fakeregfile_64x64.lef fakeregfile_128x64.lef)
ECO_ID_PYTHON  = openroad -no_init -threads $(ECO_ID_THREADS) -python -exit

ORFS_ECO_ID = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
              WORK_HOME=$(CURDIR)/$(WORK) FLOW_VARIANT=eco_id VERILOG_FILES="$(ECO_ID_RTL)"

.PHONY: eco-id-synth eco-id-plan eco-id

$(STAMPS)/eco_id_netlist: $(RTL) eco/rtl.patch eco_id/rtl.patch flow/config.mk flow/synth.tcl \
                          $(STAMPS)/dont_use_synthesis FORCE
	$(stamp)

$(ECO_ID_RESULTS)/1_2_yosys.v: $(STAMPS)/eco_id_netlist | build/eco_id/source/applied
	$(ORFS_ECO_ID) DONT_USE_CELLS="$(DONT_USE)" do-yosys-canonicalize do-yosys

eco-id-synth: $(ECO_ID_RESULTS)/1_2_yosys.v

# PLAN

# The edit is worked out from the start database and its netlist, with every net it relies on proved.
$(ECO_ID_WORK)/edit.json: $(ECO_ID_START)/6_final.gds scripts/eco_id/plan_edit.py scripts/eco/make_patch.py
	mkdir -p $(ECO_ID_WORK)/proofs
	$(ECO_ID_PYTHON) scripts/eco_id/plan_edit.py --odb $(ECO_ID_START)/6_final.odb \
	    --netlist $(ECO_ID_START)/6_final.v --liberty $(ECO_LIBERTY) --work $(ECO_ID_WORK)/proofs \
	    --out $@.new --report $(ECO_ID_WORK)/plan_report.txt
	mv $@.new $@

eco-id-plan: $(ECO_ID_WORK)/edit.json

# METAL-ONLY STAGE

# Reconnection of placed cells, a scratch route of the changed nets with every other net held as special wiring,
# and the splice of the new wires into the edited database. The router does not hold new wires to the corner
# spacing of special wiring, so its rule check runs on the spliced database, and the nets that it finds against a
# new wire keep their own wires as signal nets in the next pass, at most six. The same check runs on the unchanged
# 1.0 ECO database in the same box, and a marker that it finds there too (same type, nets and box) is not counted:
# in run release_5 it found 84 markers in that box of the 1.0 ECO database, which passed sign-off's rule deck, and
# the third plan's three remaining markers, on a rerouted neighbour, were among them. Nothing is placed, sized,
# repaired or filled. A plan whose new wires still break rules after the six passes is dropped, and the next plan
# leaves its spares out, at most three plans (on release_5's database the first two plans kept a corner-spacing
# marker between a changed net and a held neighbour, which the unchanged database does not have).
ECO_ID_PASSES = 1 2 3 4 5 6
ECO_ID_PLANS  = 1 2 3
ECO_ID_METAL  = $(ECO_ID_PYTHON) scripts/eco_id/metal_route.py

$(ECO_ID_RESULTS)/6_1_fill.odb: $(ECO_ID_WORK)/edit.json scripts/eco_id/metal_route.py scripts/eco_id/rule_check.tcl
	mkdir -p $(ECO_ID_RESULTS) $(ECO_ID_WORK)
	rm -f $@.new
	excluded=; for plan in $(ECO_ID_PLANS); do \
	    if [ $$plan -gt 1 ]; then \
	        excluded="$$excluded $$(python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["spares"])' \
	            $(ECO_ID_WORK)/edit.json)"; \
	        echo "eco_id: plan $$((plan - 1)) still breaks rules after $(lastword $(ECO_ID_PASSES)) passes; plan $$plan leaves out$$excluded"; \
	        cp $(ECO_ID_WORK)/plan_report.txt $(ECO_ID_WORK)/plan_report_$$((plan - 1)).txt; \
	        $(ECO_ID_PYTHON) scripts/eco_id/plan_edit.py --odb $(ECO_ID_START)/6_final.odb \
	            --netlist $(ECO_ID_START)/6_final.v --liberty $(ECO_LIBERTY) --work $(ECO_ID_WORK)/proofs \
	            --exclude $$excluded --out $(ECO_ID_WORK)/edit.json.new --report $(ECO_ID_WORK)/plan_report.txt || exit 1; \
	        mv $(ECO_ID_WORK)/edit.json.new $(ECO_ID_WORK)/edit.json; \
	    fi; \
	    rm -f $(ECO_ID_WORK)/check_*.json $(ECO_ID_WORK)/spliced_*.odb; \
	    $(ECO_ID_METAL) apply --odb $(ECO_ID_START)/6_final.odb --edit $(ECO_ID_WORK)/edit.json \
	        --out $(ECO_ID_WORK)/edited.odb --def $(ECO_ID_WORK)/edited.def --changed $(ECO_ID_WORK)/changed.json || exit 1; \
	    nearby=; for pass in $(ECO_ID_PASSES); do \
	        $(ECO_ID_METAL) route --lef $(ECO_ID_LEF) --def $(ECO_ID_WORK)/edited.def --odb $(ECO_ID_WORK)/edited.odb \
	            --changed $(ECO_ID_WORK)/changed.json --threads $(ECO_ID_THREADS) --drc $(ECO_ID_WORK)/route_drc_$$pass.rpt \
	            $$nearby --out $(ECO_ID_WORK)/routed_$$pass.odb > $(ECO_ID_WORK)/route_$$pass.log 2>&1 \
	            || { tail -40 $(ECO_ID_WORK)/route_$$pass.log; exit 1; }; \
	        grep -E "^(held|detailed route|nearby nets)" $(ECO_ID_WORK)/route_$$pass.log | cut -c1-400; \
	        $(ECO_ID_METAL) splice --odb $(ECO_ID_WORK)/edited.odb --routed $(ECO_ID_WORK)/routed_$$pass.odb \
	            --changed $(ECO_ID_WORK)/changed.json --out $(ECO_ID_WORK)/spliced_$$pass.odb || exit 1; \
	        CHECK_DATABASE=$(ECO_ID_WORK)/spliced_$$pass.odb CHECK_CHANGED=$(ECO_ID_WORK)/changed.json \
	            CHECK_REPORT=$(ECO_ID_WORK)/rule_check_$$pass.rpt openroad -no_init -threads $(ECO_ID_THREADS) -exit \
	            scripts/eco_id/rule_check.tcl > $(ECO_ID_WORK)/rule_check_$$pass.log 2>&1 \
	            || { tail -20 $(ECO_ID_WORK)/rule_check_$$pass.log; exit 1; }; \
	        CHECK_DATABASE=$(ECO_ID_START)/6_final.odb CHECK_CHANGED=$(ECO_ID_WORK)/changed.json \
	            CHECK_REPORT=$(ECO_ID_WORK)/unchanged_check_$$pass.rpt openroad -no_init -threads $(ECO_ID_THREADS) -exit \
	            scripts/eco_id/rule_check.tcl > $(ECO_ID_WORK)/unchanged_check_$$pass.log 2>&1 \
	            || { tail -20 $(ECO_ID_WORK)/unchanged_check_$$pass.log; exit 1; }; \
	        $(ECO_ID_METAL) check --changed $(ECO_ID_WORK)/changed.json --drc $(ECO_ID_WORK)/rule_check_$$pass.rpt \
	            --baseline $(ECO_ID_WORK)/unchanged_check_$$pass.rpt $$nearby --out $(ECO_ID_WORK)/check_$$pass.json || exit 1; \
	        if grep -q '"markers": 0' $(ECO_ID_WORK)/check_$$pass.json; then \
	            cp $(ECO_ID_WORK)/spliced_$$pass.odb $@.new; break; fi; \
	        nearby="--nearby $(ECO_ID_WORK)/check_$$pass.json"; \
	    done; \
	    [ -f $@.new ] && break; \
	done; \
	[ -f $@.new ] || { echo "eco_id: no plan of $(lastword $(ECO_ID_PLANS)) routes without breaking rules"; exit 1; }
	cp $(ECO_ID_START)/6_final.sdc $(ECO_ID_RESULTS)/6_1_fill.sdc
	mv $@.new $@

$(ECO_ID_RESULTS)/6_final.odb: $(ECO_ID_RESULTS)/6_1_fill.odb
	cp $(ECO_ID_RESULTS)/6_1_fill.sdc $(ECO_ID_RESULTS)/6_final.sdc
	$(ORFS_LAYOUT) FLOW_VARIANT=eco_id do-6_report

$(ECO_ID_RESULTS)/6_final.gds: $(ECO_ID_RESULTS)/6_final.odb
	$(ORFS_LAYOUT) FLOW_VARIANT=eco_id do-gds

# The detour through the spares, timed on the extracted database at the slow and the fast corner.
$(ECO_ID_WORK)/detour_timing.rpt: $(ECO_ID_RESULTS)/6_final.odb scripts/eco_id/detour_timing.tcl
	for corner in SS FF; do \
	    DETOUR_DATABASE=$(ECO_ID_RESULTS)/6_final.odb DETOUR_EDIT=$(ECO_ID_WORK)/edit.json DETOUR_CORNER=$$corner \
	        openroad -no_init -threads $(ECO_ID_THREADS) -exit scripts/eco_id/detour_timing.tcl \
	        > $(ECO_ID_WORK)/detour_timing.$$corner.log 2>&1 || { tail -30 $(ECO_ID_WORK)/detour_timing.$$corner.log; exit 1; }; \
	done
	cat $(ECO_ID_WORK)/detour_timing.SS.new $(ECO_ID_WORK)/detour_timing.FF.new > $@
	cat $@

eco-id: $(ECO_ID_RESULTS)/6_final.gds $(ECO_ID_RESULTS)/1_2_yosys.v $(ECO_ID_WORK)/detour_timing.rpt
