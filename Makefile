SHELL := /bin/bash
CONFIG := signoff/anole_cxb.toml
SIGNOFF_CORES ?= 8

include flow/flow.mk
include model/model.mk

.PHONY: all ci ci-function ci-early check-reset-x check-cases signoff

all: place

# CONTINUOUS INTEGRATION
ci: ci-function flow-ci ci-early check-reset-x check-cases

ci-function:
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,mutants --out build/signoff/ci-function

ci-early: $(BUILD)/3_place.odb
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --early $(BUILD)/3_place.odb --out build/signoff/ci-early

# OWN CHECKS
check-reset-x:
	python3 scripts/reset_x_check.py --out build/reset_x/rtl

check-cases: flow-check-cases
	python3 scripts/reset_x_check.py --out build/reset_x/broken_sync --expect-fail \
	  --replace rtl/cxb_reset_sync.sv=tests/cases/reset_x_broken_sync.sv

# SIGN-OFF
signoff: $(BUILD)/6_final.gds
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --out build/signoff/anole_cxb
