# HAND-OFF VIEWS

# Each revision's views are written from its routed database into build/handoff/REVISION. Nothing here is
# committed. A revision needs a results folder with 6_final.odb and 6_final.gds, a testbench folder for its
# workload run and the folder where the own checks keep its idle power figures.
HANDOFF_REVISIONS  ?= base eco eco_id speed
HANDOFF_SOURCE_base = $(REPAIR_RESULTS)
HANDOFF_SOURCE_eco  = $(WORK)/results/asap7/vertex_compactor/eco_repair
HANDOFF_SOURCE_eco_id = $(WORK)/results/asap7/vertex_compactor/eco_id
HANDOFF_SOURCE_speed = $(SPEED_REPAIR_RESULTS)
HANDOFF_BENCH_base  = tb
HANDOFF_BENCH_eco   = $(ECO_SOURCE)/tb
HANDOFF_BENCH_eco_id = build/eco_id/source/tb
HANDOFF_BENCH_speed = tb
HANDOFF_OWN_base    = build/own/idle_power
HANDOFF_OWN_eco     = build/own/eco/idle_power
HANDOFF_OWN_eco_id  = build/own/eco_id/idle_power
HANDOFF_OWN_speed   = build/own/speed/idle_power

# The speed grade has its own functional constraints, core period and limits.
HANDOFF_FUNC_SDC        = $(if $(filter speed,$(1)),speed/func.sdc,constraints/func.sdc)
HANDOFF_PERIOD_NS       = $(if $(filter speed,$(1)),0.908,1.0)
HANDOFF_LIMITS          = $(if $(filter speed,$(1)),signoff/vertex_compactor_1100.limits.toml,signoff/vertex_compactor.limits.toml)

HANDOFF_WORK     = build/handoff
HANDOFF_THREADS  = 4
HANDOFF_OPENROAD = openroad -no_init -threads $(HANDOFF_THREADS) -exit
HANDOFF_CORNERS  = ss tt ff
HANDOFF_LIST_ss  = SLOW_LIB_FILES
HANDOFF_LIST_tt  = TYP_LIB_FILES
HANDOFF_LIST_ff  = FAST_LIB_FILES

# In the order in which they are made, so that no two sessions run side by side.
HANDOFF_FILES = inputs.sha256 vertex_compactor.lef vertex_compactor.v vertex_compactor.pg.v vertex_compactor.gds \
                $(foreach corner,$(HANDOFF_CORNERS),vertex_compactor_$(corner).spef) \
                vertex_compactor.func.sdc vertex_compactor.shift.sdc \
                $(foreach corner,$(HANDOFF_CORNERS),vertex_compactor_$(corner).lib) \
                idle_power.rpt ir_drop.rpt
HANDOFF_TARGETS = $(addprefix handoff-,$(HANDOFF_REVISIONS))

.PHONY: handoff handoff-test $(HANDOFF_TARGETS)
.NOTPARALLEL: handoff $(HANDOFF_TARGETS)
.NOTINTERMEDIATE: $(foreach revision,$(HANDOFF_REVISIONS),$(addprefix $(HANDOFF_WORK)/$(revision)/,$(HANDOFF_FILES)) \
                    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/$(revision)/work/clock_report_$(corner).log))

handoff: $(HANDOFF_TARGETS)

$(HANDOFF_TARGETS): handoff-%: $(addprefix $(HANDOFF_WORK)/libraries.,$(HANDOFF_CORNERS)) \
                               $(addprefix $(HANDOFF_WORK)/%/,$(HANDOFF_FILES))
	@echo "handoff: $* views in $(HANDOFF_WORK)/$*"
	@ls -l $(addprefix $(HANDOFF_WORK)/$*/,$(HANDOFF_FILES))

# One openroad session, its log kept under work/. A failing session shows the end of its log.
define handoff_session
	@mkdir -p $(HANDOFF_WORK)/$*/work
	$(1) $(HANDOFF_OPENROAD) scripts/handoff/$(2) >$(HANDOFF_WORK)/$*/work/$(3).log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/$*/work/$(3).log; echo "handoff: $(2) failed, see $(HANDOFF_WORK)/$*/work/$(3).log"; exit 1; }
endef

# INPUTS

# The Liberty files of each corner, as the flow lists them
$(HANDOFF_WORK)/libraries.%: flow/config.mk
	@mkdir -p $(@D)
	list=$$($(ORFS_CALL) print-$(HANDOFF_LIST_$*) | sed -n 's/^$(HANDOFF_LIST_$*): //p') && [ -n "$$list" ] \
	    || { echo "handoff: the flow lists no $(HANDOFF_LIST_$*)"; exit 1; }; \
	for file in $$list; do [ -f $$file ] || { echo "handoff: no $$file"; exit 1; }; done; \
	echo $$list >$@

# The hashes of a revision's database and GDS, rewritten only when they change
$(HANDOFF_WORK)/%/inputs.sha256: FORCE
	@mkdir -p $(@D)/work
	@[ -n "$(HANDOFF_SOURCE_$*)" ] || { echo "handoff: revision $* has no HANDOFF_SOURCE_$*"; exit 1; }
	@for file in $(addprefix $(HANDOFF_SOURCE_$*)/,6_final.odb 6_final.gds); do \
	    [ -f $$file ] || { echo "handoff: revision $* has no $$file"; exit 1; }; done
	@sha256sum $(addprefix $(HANDOFF_SOURCE_$*)/,6_final.odb 6_final.gds) >$@.new.$$$$ && \
	    if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi

# LAYOUT AND NETLIST

$(HANDOFF_WORK)/%/vertex_compactor.lef $(HANDOFF_WORK)/%/vertex_compactor.v $(HANDOFF_WORK)/%/vertex_compactor.pg.v: \
        $(HANDOFF_WORK)/%/inputs.sha256 scripts/handoff/views.tcl
	$(call handoff_session,HANDOFF_DATABASE=$(HANDOFF_SOURCE_$*)/6_final.odb HANDOFF_FOLDER=$(HANDOFF_WORK)/$*,views.tcl,views)
	@grep "^handoff:" $(HANDOFF_WORK)/$*/work/views.log

$(HANDOFF_WORK)/%/vertex_compactor.gds: $(HANDOFF_WORK)/%/inputs.sha256 $(HANDOFF_WORK)/%/vertex_compactor.lef \
                                       scripts/handoff/gds_check.py
	cp $(HANDOFF_SOURCE_$*)/6_final.gds $@
	klayout -b -r scripts/handoff/gds_check.py -rd gds=$@ -rd lef=$(HANDOFF_WORK)/$*/vertex_compactor.lef \
	    >$(HANDOFF_WORK)/$*/work/gds.log 2>&1 || { cat $(HANDOFF_WORK)/$*/work/gds.log; exit 1; }
	@cat $(HANDOFF_WORK)/$*/work/gds.log

# PARASITICS

# The platform has one set of extraction rules, so each corner's SPEF holds the same values.
define handoff_extract
	$(call handoff_session,HANDOFF_DATABASE=$(HANDOFF_SOURCE_$*)/6_final.odb HANDOFF_SPEF=$@ \
	    HANDOFF_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules,extract.tcl,extract_$(1))
	@grep "^handoff:" $(HANDOFF_WORK)/$*/work/extract_$(1).log
endef

$(HANDOFF_WORK)/%/vertex_compactor_ss.spef: $(HANDOFF_WORK)/%/inputs.sha256 scripts/handoff/extract.tcl
	$(call handoff_extract,ss)

$(HANDOFF_WORK)/%/vertex_compactor_tt.spef: $(HANDOFF_WORK)/%/inputs.sha256 scripts/handoff/extract.tcl
	$(call handoff_extract,tt)

$(HANDOFF_WORK)/%/vertex_compactor_ff.spef: $(HANDOFF_WORK)/%/inputs.sha256 scripts/handoff/extract.tcl
	$(call handoff_extract,ff)

# CONSTRAINTS

# Each mode's SDC is written from a session with all three corners and read back alone at TT, where it must give
# the same worst path and slack in every path group. A constraint that matches nothing fails the step.
define handoff_constraints
	$(call handoff_session,HANDOFF_DATABASE=$(HANDOFF_SOURCE_$*)/6_final.odb HANDOFF_FOLDER=$(HANDOFF_WORK)/$* \
	    HANDOFF_MODE=$(1) HANDOFF_SDC=$(if $(filter func,$(1)),$(call HANDOFF_FUNC_SDC,$*),constraints/$(1).sdc) \
	    HANDOFF_LIBRARIES_SS="$$(cat $(HANDOFF_WORK)/libraries.ss)" \
	    HANDOFF_LIBRARIES_TT="$$(cat $(HANDOFF_WORK)/libraries.tt)" \
	    HANDOFF_LIBRARIES_FF="$$(cat $(HANDOFF_WORK)/libraries.ff)",constraints.tcl,constraints_$(1))
	$(call handoff_session,HANDOFF_DATABASE=$(HANDOFF_SOURCE_$*)/6_final.odb HANDOFF_FOLDER=$(HANDOFF_WORK)/$* \
	    HANDOFF_MODE=$(1) HANDOFF_LIBRARIES="$$(cat $(HANDOFF_WORK)/libraries.tt)",constraints_check.tcl,constraints_check_$(1))
	@! grep -H -E "STA-0[0-9]{3} .*not found" $(HANDOFF_WORK)/$*/work/constraints_$(1).log \
	    $(HANDOFF_WORK)/$*/work/constraints_check_$(1).log
	@grep "^handoff:" $(HANDOFF_WORK)/$*/work/constraints_check_$(1).log
endef

HANDOFF_CONSTRAINT_INPUTS = $(HANDOFF_WORK)/%/inputs.sha256 $(addprefix $(HANDOFF_WORK)/libraries.,$(HANDOFF_CORNERS)) \
                            $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/%/vertex_compactor_$(corner).spef) \
                            constraints/common.sdc /opt/signoff/sdc.tcl scripts/handoff/constraints.tcl \
                            scripts/handoff/constraints_check.tcl

$(HANDOFF_WORK)/%/vertex_compactor.func.sdc: $(HANDOFF_CONSTRAINT_INPUTS) constraints/func.sdc speed/func.sdc
	$(call handoff_constraints,func)

$(HANDOFF_WORK)/%/vertex_compactor.shift.sdc: $(HANDOFF_CONSTRAINT_INPUTS) constraints/shift.sdc
	$(call handoff_constraints,shift)

# CLOCK REPORT

# The own checks' clock report at each corner, on the revision's database, against which the models' insertion
# figures are held
define handoff_clock_report
	@mkdir -p $(@D)
	CLOCK_REPORT_DATABASE=$(HANDOFF_SOURCE_$*)/6_final.odb CLOCK_REPORT_CORNER=$(1) $(HANDOFF_OPENROAD) \
	    scripts/clock_report.tcl >$@.new 2>&1 \
	    || { tail -20 $@.new; echo "handoff: the clock report failed at $(1), see $@.new"; exit 1; }
	@mv $@.new $@
	@grep -E "^(clock|clk|ahb_hclk) " $@
endef

HANDOFF_CLOCK_REPORT_INPUTS = $(HANDOFF_WORK)/%/inputs.sha256 scripts/clock_report.tcl constraints/func.sdc \
                              constraints/common.sdc

$(HANDOFF_WORK)/%/work/clock_report_ss.log: $(HANDOFF_CLOCK_REPORT_INPUTS)
	$(call handoff_clock_report,ss)

$(HANDOFF_WORK)/%/work/clock_report_tt.log: $(HANDOFF_CLOCK_REPORT_INPUTS)
	$(call handoff_clock_report,tt)

$(HANDOFF_WORK)/%/work/clock_report_ff.log: $(HANDOFF_CLOCK_REPORT_INPUTS)
	$(call handoff_clock_report,ff)

# TIMING MODELS

# One session for each corner, with only that corner's Liberty and SPEF loaded, since with several corners the
# fast model takes the slow corner's clock to output. Each model is compared in its session with the timer, and
# its clock insertion with the clock's sinks, which must in turn give the clock report's figures.
define handoff_model
	$(call handoff_session,HANDOFF_DATABASE=$(HANDOFF_SOURCE_$*)/6_final.odb HANDOFF_FOLDER=$(HANDOFF_WORK)/$* \
	    HANDOFF_CORNER=$(1) HANDOFF_LIBRARIES="$$(cat $(HANDOFF_WORK)/libraries.$(1))" \
	    HANDOFF_CLOCK_REPORT=$(HANDOFF_WORK)/$*/work/clock_report_$(1).log,timing_model.tcl,timing_model_$(1))
	@! grep -H -E "STA-0[0-9]{3} .*not found" $(HANDOFF_WORK)/$*/work/timing_model_$(1).log
	@grep "^handoff:" $(HANDOFF_WORK)/$*/work/timing_model_$(1).log
endef

HANDOFF_MODEL_INPUTS = $(HANDOFF_WORK)/%/inputs.sha256 $(HANDOFF_WORK)/%/vertex_compactor.func.sdc \
                       scripts/handoff/timing_model.tcl

$(HANDOFF_WORK)/%/vertex_compactor_ss.lib: $(HANDOFF_MODEL_INPUTS) $(HANDOFF_WORK)/libraries.ss \
                                           $(HANDOFF_WORK)/%/vertex_compactor_ss.spef \
                                           $(HANDOFF_WORK)/%/work/clock_report_ss.log
	$(call handoff_model,ss)

$(HANDOFF_WORK)/%/vertex_compactor_tt.lib: $(HANDOFF_MODEL_INPUTS) $(HANDOFF_WORK)/libraries.tt \
                                           $(HANDOFF_WORK)/%/vertex_compactor_tt.spef \
                                           $(HANDOFF_WORK)/%/work/clock_report_tt.log
	$(call handoff_model,tt)

$(HANDOFF_WORK)/%/vertex_compactor_ff.lib: $(HANDOFF_MODEL_INPUTS) $(HANDOFF_WORK)/libraries.ff \
                                           $(HANDOFF_WORK)/%/vertex_compactor_ff.spef \
                                           $(HANDOFF_WORK)/%/work/clock_report_ff.log
	$(call handoff_model,ff)

# The insertion comparison is shown to fail on a model and on a clock report with one figure changed.
handoff-test: $(HANDOFF_WORK)/base/vertex_compactor_ss.lib
	bash tests/handoff/insertion.sh $(HANDOFF_WORK)/base $(HANDOFF_SOURCE_base)/6_final.odb $(HANDOFF_WORK)/libraries.ss

# POWER

# The idle power check's figures are taken from the own checks' folder when it ran on the same database and
# parasitics, and otherwise made here by its script. Its workload activity then feeds the IR drop.
$(HANDOFF_WORK)/%/idle_power.rpt: $(HANDOFF_WORK)/%/inputs.sha256 $(HANDOFF_WORK)/%/vertex_compactor_tt.spef \
                                  scripts/handoff/idle_power.sh $(wildcard scripts/idle_power/*)
	IDLE_POWER_PERIOD_NS=$(call HANDOFF_PERIOD_NS,$*) IDLE_POWER_SDC=$(call HANDOFF_FUNC_SDC,$*) \
	    scripts/handoff/idle_power.sh $(HANDOFF_SOURCE_$*)/6_final.odb $(HANDOFF_WORK)/$*/vertex_compactor_tt.spef \
	    $(HANDOFF_BENCH_$*) $(HANDOFF_OWN_$*) $(HANDOFF_WORK)/$*

$(HANDOFF_WORK)/%/ir_drop.rpt: $(HANDOFF_WORK)/%/idle_power.rpt $(HANDOFF_WORK)/%/vertex_compactor.func.sdc \
                               $(HANDOFF_WORK)/libraries.tt signoff/vertex_compactor.limits.toml \
                               signoff/vertex_compactor_1100.limits.toml flow/finish.mk \
                               scripts/handoff/ir_drop.tcl
	$(call handoff_session,HANDOFF_DATABASE=$(HANDOFF_SOURCE_$*)/6_final.odb HANDOFF_FOLDER=$(HANDOFF_WORK)/$* \
	    HANDOFF_LIMITS=$(call HANDOFF_LIMITS,$*) HANDOFF_LIBRARIES="$$(cat $(HANDOFF_WORK)/libraries.tt)",ir_drop.tcl,ir_drop)
	@cat $@

# DROP-IN

# The speed grade replaces the base at the chip level, so its abstract's size and pins must equal the base's.
.PHONY: handoff-speed-pins handoff-speed-arcs handoff-arcs-test

handoff-speed-pins: $(HANDOFF_WORK)/base/vertex_compactor.lef $(HANDOFF_WORK)/speed/vertex_compactor.lef
	python3 scripts/handoff/compare_pins.py $^
	bash tests/handoff/compare_pins.sh $(HANDOFF_WORK)/base/vertex_compactor.lef

# The arcs that the chip re-times when the speed grade replaces the base: each corner's model against the base's,
# the worst of each kind of arc by port group and the ports that changed most
handoff-speed-arcs: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/base/vertex_compactor_$(corner).lib \
                        $(HANDOFF_WORK)/speed/vertex_compactor_$(corner).lib)
	@status=0; for corner in $(HANDOFF_CORNERS); do \
	    echo "$$corner:"; \
	    python3 scripts/handoff/compare_arcs.py $(HANDOFF_WORK)/base/vertex_compactor_$$corner.lib \
	        $(HANDOFF_WORK)/speed/vertex_compactor_$$corner.lib --top 12 >$(HANDOFF_WORK)/speed/arcs_$$corner.txt \
	        || status=1; \
	    cat $(HANDOFF_WORK)/speed/arcs_$$corner.txt; \
	done; exit $$status

handoff-arcs-test:
	bash tests/handoff/compare_arcs.sh
