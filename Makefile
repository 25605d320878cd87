# Jagged sumcheck assist: model, benches, proofs, flow and sign-off.

SHELL := /bin/bash
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=

include mk/flow.mk
include mk/own_checks.mk
include mk/power.mk

.PHONY: all ci ci-lane model cases bench mutants mutants-tile mutants-top formal formal-mutants lock signoff signoff-tile signoff-top

all: bench flow-ci

# MODEL
model:
	python3 -m unittest discover -s model

cases:
	python3 model/gen_cases.py
	python3 model/gen_tile_cases.py

# BENCHES ON RTL
bench:
	signoff run signoff/jsa_tile.toml --only lock,design,bench --out build/signoff/jsa_tile.bench
	signoff run signoff/jsa.toml --only lock,design,bench --out build/signoff/jsa.bench

mutants: mutants-tile mutants-top

mutants-tile:
	signoff run signoff/jsa_tile.toml --only mutants,coverage -j $(SIGNOFF_JOBS) --out build/signoff/jsa_tile.mutants

mutants-top:
	signoff run signoff/jsa.toml --only mutants,coverage -j $(SIGNOFF_JOBS) --out build/signoff/jsa.mutants

# FOLD PROOF
formal:
	formal/fold/prove.sh build/formal/fold

# EQUIVALENT MUTANTS
formal-mutants:
	formal/mutants/prove.sh build/formal/mutants

# SIGN-OFF
# Each level is built to GDS and its views, then signed off; the top needs the tile's run. make
# signoff goes on past a failed level, runs the own checks on what the runs left, and ends with
# each level's verdict. SIGNOFF_FLAGS=--release signs off both levels against the release bars.
signoff-tile: jsa_tile-gds jsa_tile-views
	signoff run signoff/jsa_tile.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) 2>&1 | tee build/signoff-jsa_tile.log; \
	test $${PIPESTATUS[0]} -eq 0

signoff-top: jsa-gds jsa-bumps jsa-views
	signoff run signoff/jsa.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) 2>&1 | tee build/signoff-jsa.log; \
	test $${PIPESTATUS[0]} -eq 0

signoff:
	@status=0; \
	$(MAKE) --no-print-directory handoff || status=1; \
	$(MAKE) --no-print-directory signoff-tile || status=1; \
	$(MAKE) --no-print-directory signoff-top || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	for level in jsa_tile jsa; do echo "$$level: $$(grep -h '^SIGNOFF ' build/signoff-$$level.log 2>/dev/null || echo 'no verdict')"; done; \
	exit $$status

# CONTINUOUS INTEGRATION
# Two lanes side by side: the top's mutants (8 jobs) and the own proofs of its survivors in one,
# the other steps in turn in the other (the flow at 8 threads, the tile's mutants at 6 jobs). Every
# step runs even after a failure; its output goes to build/ci/STEP.log and is printed when both
# lanes end, and the last line counts the steps.
CI_LANE_A = mutants-top formal-mutants
CI_LANE_B = model formal bench mutants-tile flow-ci
CI_STEPS = $(CI_LANE_B) $(CI_LANE_A)

ci:
	@rm -rf build/ci; mkdir -p build/ci; \
	$(MAKE) --no-print-directory ci-lane STEPS="$(CI_LANE_A)" & \
	$(MAKE) --no-print-directory ci-lane STEPS="$(CI_LANE_B)" SIGNOFF_JOBS=6 & \
	wait; passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== make $$step"; cat build/ci/$$step.log; \
	  if [ "$$(cat build/ci/$$step.status 2>/dev/null)" = 0 ]; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "FAILED: make $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-lane:
	@for step in $(STEPS); do \
	  echo "$$(date -u +%H:%M:%S) start $$step"; \
	  $(MAKE) --no-print-directory $$step > build/ci/$$step.log 2>&1; status=$$?; \
	  echo $$status > build/ci/$$step.status; \
	  echo "$$(date -u +%H:%M:%S) end $$step, exit $$status"; \
	done

# OWN SIGN-OFF CHECKS
# The checks that the sign-off command leaves to the project, on both levels' sign-off outputs.
# Every check runs even after a failure, with one line each.
own-checks:
	@mkdir -p $(OWN_DIR); passed=0; failed=0; \
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory -j 4 own-$$check > $(OWN_DIR)/$$check.out 2>&1; then \
	    passed=$$((passed + 1)); echo "PASS $$check"; \
	  else failed=$$((failed + 1)); echo "FAIL $$check, see $(OWN_DIR)/$$check.out"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

.PHONY: own-checks
