SHELL := /bin/bash
CONFIG := signoff/anole_cxb.toml
SIGNOFF_CORES ?= 8

include flow/flow.mk
include model/model.mk

.PHONY: all ci ci-function ci-early coverage check-reset-x check-cases check-reset-x-case signoff signoff-command

all: place

# CONTINUOUS INTEGRATION
# scripts/ci_lanes.sh runs the function checks beside the flow, prints each part's
# output and wall time, and fails the run on any failed part.
ci:
	scripts/ci_lanes.sh

ci-function:
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,mutants --out build/signoff/ci-function

ci-early: $(BUILD)/3_1_gpl_legal.odb
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --early $< --out build/signoff/ci-early

coverage:
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --only coverage --out build/signoff/coverage

# OWN CHECKS
check-reset-x:
	python3 scripts/reset_x_check.py --out build/reset_x/rtl

check-cases: flow-check-cases check-reset-x-case

check-reset-x-case:
	python3 scripts/reset_x_check.py --out build/reset_x/broken_sync --expect-fail \
	  --replace rtl/cxb_reset_sync.sv=tests/cases/reset_x_broken_sync.sv

# SIGN-OFF
# The parts run side by side, each into its own log and with -k, so that one failed
# check stops no other. The target fails unless the command ends SIGNOFF PASS and each
# of our own checks passes. SIGNOFF OPEN exits 0, so the verdict line is read from the
# command's output.
SIGNOFF_PARTS := signoff-command routed-checks check-reset-x views flow-checks
SIGNOFF_FLAGS ?=
PARTS := build/signoff/parts

signoff: $(BUILD)/6_final.gds
	@mkdir -p $(PARTS); \
	jobs=""; \
	for part in $(SIGNOFF_PARTS); do \
	  $(MAKE) --no-print-directory -k $$part > $(PARTS)/$$part.log 2>&1 & jobs="$$jobs $$!:$$part"; \
	done; \
	failed=""; \
	for job in $$jobs; do wait $${job%%:*} || failed="$$failed $${job#*:}"; done; \
	for part in $(SIGNOFF_PARTS); do echo "signoff: $$part"; tail -5 $(PARTS)/$$part.log; done; \
	if [ -n "$$failed" ]; then echo "signoff: FAILED:$$failed"; exit 1; fi; \
	echo "signoff: command and own checks passed"

signoff-command: $(BUILD)/6_final.gds
	mkdir -p build/signoff
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out build/signoff/anole_cxb 2>&1 | tee build/signoff/anole_cxb.log
	@tail -1 build/signoff/anole_cxb.log | grep -q "^SIGNOFF PASS" || { echo "signoff: verdict is not SIGNOFF PASS"; exit 1; }
