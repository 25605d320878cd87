# Jagged sumcheck assist: model, benches, proofs, flow and sign-off.

SHELL := /bin/bash
SIGNOFF_JOBS ?= 8

include mk/flow.mk
include mk/own_checks.mk

.PHONY: all ci model cases bench mutants formal formal-mutants lock signoff signoff-tile signoff-top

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

mutants:
	signoff run signoff/jsa_tile.toml --only mutants,coverage -j $(SIGNOFF_JOBS) --out build/signoff/jsa_tile.mutants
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
# each level's verdict.
signoff-tile: jsa_tile-gds jsa_tile-views
	signoff run signoff/jsa_tile.toml -j $(SIGNOFF_JOBS) 2>&1 | tee build/signoff-jsa_tile.log; \
	test $${PIPESTATUS[0]} -eq 0

signoff-top: jsa-gds jsa-bumps jsa-views
	signoff run signoff/jsa.toml -j $(SIGNOFF_JOBS) 2>&1 | tee build/signoff-jsa.log; \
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
# Every step runs even after a failure, and the last line counts them.
CI_STEPS = model bench mutants formal flow-ci

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== make $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "FAILED: make $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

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
