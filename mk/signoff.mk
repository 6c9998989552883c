# SIGN-OFF

# The whole sign-off from a clean checkout: every stage to the repaired database and its GDS, the 1.0 ECO and the ID
# revision's databases, the 1.1 GHz speed grade's database, the sign-off command on each configuration in both modes,
# and the project's own checks on each database. Each part runs even when one before it failed, and the target fails
# if any did.
#
# The speed grade builds beside the base chain, as a second make, so that eight threads and seven take the 15 cores
# and at most two detailed routes run at once. Each runs its stages one at a time, since the flow's steps must not
# run side by side within one variant. The sign-off runs follow once both have finished, because the speed grade's
# frozen items are compared with the base database.
SIGNOFF_DATABASE = $(REPAIR_RESULTS)/6_final.odb
SIGNOFF_ARGS ?=
SIGNOFF_ECO = signoff/vertex_compactor_eco.toml
ECO_DATABASE = $(WORK)/results/asap7/vertex_compactor/eco_repair/6_final.odb
SIGNOFF_ECO_ID = signoff/vertex_compactor_eco_id.toml
ECO_ID_DATABASE = $(WORK)/results/asap7/vertex_compactor/eco_id/6_final.odb
SIGNOFF_SPEED = signoff/vertex_compactor_1100.toml
SPEED_DATABASE = $(SPEED_REPAIR_RESULTS)/6_final.odb

.PHONY: signoff signoff-builds speed-own-checks scan-shift

scan-shift: $(SIGNOFF_DATABASE)
	scripts/scan_shift_sim $(SIGNOFF_DATABASE) build/own/scan_shift

signoff-builds:
	status=0; \
	$(MAKE) --no-print-directory -j1 eco-id & base=$$!; \
	$(MAKE) --no-print-directory -j1 speed-repair & speed=$$!; \
	wait $$base || status=1; wait $$speed || status=1; exit $$status

# Idle power at the speed grade's own period and constraints, and the distance from each register to the spares
speed-own-checks:
	status=0; \
	$(MAKE) --no-print-directory own-checks OWN_DATABASE=$(SPEED_DATABASE) OWN_WORK=build/own/speed \
	    RESULTS=$(SPEED_RESULTS) IDLE_POWER_PERIOD_NS=0.908 IDLE_POWER_SDC=speed/func.sdc || status=1; \
	$(MAKE) --no-print-directory spare-distance OWN_DATABASE=$(SPEED_DATABASE) || status=1; \
	exit $$status

# After the builds, two chains side by side, each a sign-off run on six threads followed by the own checks of the
# same database: the base and then the 1.0 ECO, and the speed grade and then the ID revision.
SIGNOFF_THREADS = 6

.PHONY: signoff-base-eco signoff-speed-id

signoff:
	status=0; \
	$(MAKE) --no-print-directory signoff-builds || status=1; \
	$(MAKE) --no-print-directory signoff-base-eco & first=$$!; \
	$(MAKE) --no-print-directory signoff-speed-id & second=$$!; \
	wait $$first || status=1; wait $$second || status=1; \
	exit $$status

signoff-base-eco:
	status=0; \
	signoff run $(SIGNOFF) -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory own-checks OWN_DATABASE=$(SIGNOFF_DATABASE) || status=1; \
	$(MAKE) --no-print-directory scan-shift || status=1; \
	$(MAKE) --no-print-directory reset-xcheck XCHECK_NETLIST=$(REPAIR_RESULTS)/6_final.v || status=1; \
	signoff run $(SIGNOFF_ECO) -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory own-checks OWN_DATABASE=$(ECO_DATABASE) OWN_WORK=build/own/eco \
	    IDLE_POWER_BENCH=$(ECO_SOURCE)/tb || status=1; \
	scripts/scan_shift_sim $(ECO_DATABASE) build/own/eco/scan_shift || status=1; \
	scripts/reset_xcheck/reset_xcheck.sh $(ECO_REPAIR_RESULTS)/6_final.v build/reset_xcheck/eco || status=1; \
	exit $$status

signoff-speed-id:
	status=0; \
	signoff run $(SIGNOFF_SPEED) -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory speed-own-checks || status=1; \
	scripts/scan_shift_sim $(SPEED_DATABASE) build/own/speed/scan_shift || status=1; \
	scripts/reset_xcheck/reset_xcheck.sh $(SPEED_REPAIR_RESULTS)/6_final.v build/reset_xcheck/speed || status=1; \
	signoff run $(SIGNOFF_ECO_ID) -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory own-checks OWN_DATABASE=$(ECO_ID_DATABASE) OWN_WORK=build/own/eco_id \
	    IDLE_POWER_BENCH=build/eco_id/source/tb || status=1; \
	scripts/scan_shift_sim $(ECO_ID_DATABASE) build/own/eco_id/scan_shift || status=1; \
	scripts/reset_xcheck/reset_xcheck.sh $(ECO_ID_RESULTS)/6_final.v build/reset_xcheck/eco_id || status=1; \
	exit $$status
