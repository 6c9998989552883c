# OWN CHECKS

# Each check reads the latest stage that the flow has written since the floorplan, in order and without a gap, so
# that a later stage left over from an earlier run is not taken. The clock report fails on a stage before the tree.
OWN_WORK         = build/own
OWN_THREADS      = 4
OWN_STAGES       = 2_floorplan 3_place 4_cts 5_1_grt 5_route 6_final
OWN_DATABASE     = $(shell latest=; for stage in $(OWN_STAGES); do file=$(RESULTS)/$$stage.odb; \
                     if [ -f $$file ] && [ ! $$file -ot "$$latest" ]; then latest=$$file; else break; fi; done; \
                     echo $${latest:-$(RESULTS)/2_floorplan.odb})
OWN_OPENROAD     = openroad -no_init -threads $(OWN_THREADS) -exit

.PHONY: own-checks idle-power clock-report cell-report spare-distance own-checks-test

own-checks:
	@status=0; for check in idle-power clock-report cell-report; do \
	    $(MAKE) --no-print-directory $$check || status=1; done; exit $$status

idle-power:
	scripts/idle_power/idle_power.sh $(OWN_DATABASE) $(OWN_WORK)/idle_power

clock-report:
	@mkdir -p $(OWN_WORK); status=0; for corner in ss tt ff; do \
	    CLOCK_REPORT_DATABASE=$(OWN_DATABASE) CLOCK_REPORT_CORNER=$$corner $(OWN_OPENROAD) scripts/clock_report.tcl \
	        >$(OWN_WORK)/clock_report.$$corner.log 2>&1 || status=1; \
	    grep -v -e "^\[" -e "^OpenROAD" -e "^Features" -e "licensed" $(OWN_WORK)/clock_report.$$corner.log; \
	done; exit $$status

cell-report:
	CELL_REPORT_FLOORPLAN=$(RESULTS)/2_floorplan.odb CELL_REPORT_DATABASE=$(OWN_DATABASE) \
	    $(OWN_OPENROAD) scripts/cell_report.tcl

# The speed grade's spares: every register within 30 um of a cluster
SPARE_DISTANCE_MAX_UM = 30

spare-distance:
	SPARE_DISTANCE_DATABASE=$(OWN_DATABASE) SPARE_DISTANCE_MAX_UM=$(SPARE_DISTANCE_MAX_UM) \
	    $(OWN_OPENROAD) scripts/spare_distance.tcl

# Each check is shown to fail on a broken input.
own-checks-test:
	@status=0; for test in idle_power clock_report cell_report spare_distance; do \
	    echo "$$test:"; bash tests/own_checks/$$test.sh || status=1; done; exit $$status
