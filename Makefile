# bev_compositor: tests, flow, sign-off and hand-off views

SHELL  := /bin/bash
export TMPDIR := /tmp

CONFIG := signoff/bev_compositor.toml
OUT    := build/signoff

.PHONY: test ci ci-flow signoff bad-inputs mutant-proofs handoff model-test function four-state rate turn early floorplan-check clean

# TESTS
# The test command of the README: the model, the bench with its mutants, coverage and planted
# faults, the four-state run, the rate bench of the result FIFO depths and the round-robin bench.
test:
	scripts/run_tests.sh model-test function four-state rate turn

model-test:
	python3 -m pytest -q model

# SIGNOFF_CORES caps the command's simulations, which otherwise use every CPU that the make may use.
function:
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage,faults $(if $(SIGNOFF_CORES),-j $(SIGNOFF_CORES)) --out $(OUT)/function

four-state:
	scripts/four_state.sh

rate:
	tests/rate/run.sh

# The output arbiter's round robin under back-pressure, at its ports.
turn:
	tests/turn/run.sh

# The three mutants that the bench cannot kill, each proved equal to the design by k-induction.
mutant-proofs:
	tests/formal/prove_mutants.sh

# CI
# The flow through global placement, its checks, and the early sign-off run on that database.
ci: test ci-flow

ci-flow:
	scripts/run_tests.sh ci-gpl early

early: gpl
	signoff run $(CONFIG) --early $(RESULTS)/3_3_place_gp.odb -j $(NUM_CORES) --out $(OUT)/early

# SIGN-OFF
# The whole sign-off run, then the project's own checks on the same block. Both always run.
# RECORD=--record renews runs/signoff.csv, which is then committed.
signoff: final
	@status=0; \
	signoff run $(CONFIG) $(RECORD) --out $(OUT)/bev_compositor || status=1; \
	scripts/own_checks.sh || status=1; \
	exit $$status

# Each own check run once on a bad input that it must fail, made from the clock-tree database,
# and the floorplan check of CI on bad copies of the globally placed database.
bad-inputs: cts
	scripts/bad_inputs.sh

# POWER SOURCES
# The grid's feed points for static IR drop, the met5 strap ends at the west and east edges of
# the routed database. The file is committed, so regenerate it after a change to the grid.
.PHONY: power-sources
power-sources:
	DB=$(RESULTS)/6_final.odb OUT=signoff/bev_compositor.power_sources.toml \
		openroad -no_init -no_splash -exit scripts/power_sources.tcl

include flow/Makefile.flow
include flow/Makefile.handoff

clean:
	rm -rf build/flow build/signoff
