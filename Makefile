# Jagged sumcheck assist: model, benches, proofs, flow and sign-off.

SHELL := /bin/bash
SIGNOFF_JOBS ?= 8

include mk/flow.mk
include mk/own_checks.mk

.PHONY: all ci model cases bench mutants formal lock signoff signoff-tile signoff-top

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

# SIGN-OFF
signoff-tile:
	signoff run signoff/jsa_tile.toml -j $(SIGNOFF_JOBS)

signoff-top: signoff-tile
	signoff run signoff/jsa.toml -j $(SIGNOFF_JOBS)

signoff: signoff-top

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
