# ==============================================================================
# Makefile                Putty-RBT build, test and sign-off entry points
# ==============================================================================

SHELL   := /bin/bash
SIGNOFF := signoff run signoff/rbt.toml
FLOW    := $(MAKE) --no-print-directory -f flow/Makefile

.PHONY: all model bench function xprop synth place detail gds views signoff ir timing floorplan-check early ci clean

all: ci

# ------------------------------------------------------------------------------
# Protocol models (outside CI)
# ------------------------------------------------------------------------------

model:
	$(MAKE) -C model

# ------------------------------------------------------------------------------
# Function: bench on the RTL, then mutants
# ------------------------------------------------------------------------------

bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff/bench

function:
	$(SIGNOFF) --only lock,design,bench,mutants,coverage --out build/signoff/function

# Four-state simulation after reset, and its bad case, which must fail
xprop:
	sh scripts/check_xprop.sh
	@if sh scripts/check_xprop.sh --bad >build/xprop_bad.log 2>&1; then \
	  echo "check_xprop passed a release queue without reset"; exit 1; \
	else \
	  grep XPROP build/xprop_bad.log | head -3; echo "check_xprop rejected the bad case, as it must"; \
	fi

# ------------------------------------------------------------------------------
# Flow stages
# ------------------------------------------------------------------------------

synth:
	$(FLOW) synth

place:
	$(FLOW) chains

detail:
	$(FLOW) detail

ir:
	$(FLOW) ir

timing:
	$(FLOW) timing

gds:
	$(FLOW) gds

# GDS, LEF, Liberty, netlists, SPEF and SDC for integration, and the pin order
views:
	$(FLOW) views

# ------------------------------------------------------------------------------
# Checks on the placed design
# ------------------------------------------------------------------------------

floorplan-check: place
	$(FLOW) check-placed check-cases

early: place
	$(SIGNOFF) --early build/stages/chains.odb --out build/signoff/early

# ------------------------------------------------------------------------------
# Full sign-off from a clean build (outside CI)
# ------------------------------------------------------------------------------

# Every check runs even where an earlier one fails; the exit status reports
# any failure.
signoff: gds
	@tail -n +3 signoff/rbt.sources.toml | cmp -s - build/stages/rbt.sources.toml || \
	  { echo "signoff/rbt.sources.toml differs from the power stage's build/stages/rbt.sources.toml"; exit 1; }
	@status=0; \
	$(FLOW) views || status=1; \
	$(SIGNOFF) --out build/signoff/full || status=1; \
	sh scripts/check_xprop.sh || status=1; \
	bash scripts/checks/run_all.sh || status=1; \
	exit $$status

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

ci: function xprop early floorplan-check

clean:
	rm -rf build/*
