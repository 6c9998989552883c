# CI

.PHONY: ci sram-model-test model-test bench-signoff eco-bench-signoff eco-id-bench-signoff eco-id-tests floorplan-check

# Two halves side by side: the tests on seven threads, and the placement of the base (eight threads) with the checks
# that read it. The placement's log is shown when both have ended; either half failing fails CI.
CI_TESTS = sram-model-test model-test eco-model-test eco-id-model-test eco-id-tests handoff-arcs-test manifest-test \
           crossing-test bench-signoff eco-bench-signoff eco-id-bench-signoff
CI_FLOW  = flow-ci early floorplan-check
BENCH_THREADS ?= 8

.PHONY: ci-tests ci-flow
ci:
	@mkdir -p build; \
	$(MAKE) --no-print-directory ci-flow >build/ci_flow.log 2>&1 & flow=$$!; \
	status=0; $(MAKE) --no-print-directory ci-tests BENCH_THREADS=7 || status=1; \
	wait $$flow || { echo "ci: the placement half failed"; status=1; }; \
	cat build/ci_flow.log; \
	exit $$status

ci-tests: $(CI_TESTS)

ci-flow: $(CI_FLOW)

# The SRAM model at the base's and the speed grade's core periods
sram-model-test:
	bash tests/sim/sram_model.sh

model-test:
	PYTHONDONTWRITEBYTECODE=1 /usr/bin/python3 -m pytest -q -p no:cacheprovider tests/model

bench-signoff:
	signoff run $(SIGNOFF) --only lock,design,bench,coverage,mutants -j $(BENCH_THREADS) --out build/signoff/vertex_compactor.bench

# The ECO revision's bench runs on its own RTL with the patched model's cases. Its coverage and mutants are left to
# the full sign-off, since the patch changes three signals of one unit.
eco-bench-signoff: eco-source
	signoff run $(SIGNOFF_ECO) --only lock,design,bench -j $(BENCH_THREADS) --out build/signoff/vertex_compactor_eco.bench

# The ID revision's bench in CI runs one case of each kind that the revision adds: the bases at every 64-byte offset
# and the register tests with both exact LIMIT fits. Its full bench runs in sign-off.
eco-id-bench-signoff: eco-id-source
	signoff run signoff/vertex_compactor_eco_id.toml --only lock,design,bench -D design_file=design_ci.json -j $(BENCH_THREADS) \
	    --out build/signoff/vertex_compactor_eco_id.bench

# The proofs of the ID revision's metal-only plan, each seen to fail on a false claim
eco-id-tests:
	PYTHONDONTWRITEBYTECODE=1 /usr/bin/python3 -m pytest -q -p no:cacheprovider tests/eco_id

floorplan-check: $(RESULTS)/3_place.odb
	CHECK_RESULTS=$(RESULTS) CHECK_SETTINGS=flow/config.mk openroad -no_init -exit scripts/check_floorplan.tcl
	bash tests/floorplan/broken_inputs.sh $(RESULTS) flow/config.mk
