# ============================================================================
# Makefile : build, check and sign off the txarb block
# ============================================================================
SHELL        := /bin/bash
.DEFAULT_GOAL := help
export TMPDIR ?= /tmp

CONFIG       := signoff/txarb.toml
# Parallel sign-off checks. Each timing corner of the routed block holds a few
# GB, so this stays below the flow's thread count.
SIGNOFF_JOBS ?= 6
SIGNOFF      ?= signoff
# Extra options of the whole sign-off run in make signoff, for instance
# --record to renew runs/signoff.csv from the run's own figures.
SIGNOFF_FLAGS ?=

-include flow/flow.mk
-include flow/handoff.mk
-include flow/eco.mk
-include tb/bench.mk
-include scripts/checks.mk
-include scripts/dft.mk

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
.PHONY: help check-lock check-function check-early signoff test model

help:
	@echo "make test        CI checks: lock, design, bench, flow through global placement, early sign-off"
	@echo "make signoff     full rebuild to GDS, hand-off views, the whole sign-off and the own checks"
	@echo "make model       Murphi models (outside CI)"

check-lock:
	$(SIGNOFF) lock

# The flow beside these checks runs on one thread for most of its time
# (synthesis and the placer's repair), so the function checks take most of
# the CI machine's 15 cores.
FUNCTION_JOBS ?= 12

check-function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(FUNCTION_JOBS) --out build/signoff-function

# One timing session for each mode and corner
EARLY_JOBS ?= 6

check-early: flow-ci-place
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_CI_RESULTS)/3_3_place_gp.odb -j $(EARLY_JOBS) --out build/signoff-early

test: check-lock check-function bench-skew bench-order flow-ci check-early

# Every check runs, so that one miss does not hide the others, and the target
# fails if any of them fails.
signoff: flow-synth
	$(ORFS)
	$(MAKE) power-sources
	$(MAKE) handoff
	@status=0; \
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) check-scan || status=1; \
	$(MAKE) check-xprop || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Murphi models, outside CI
# ----------------------------------------------------------------------------
model:
	command -v rumur >/dev/null || (apt-get update -qq && apt-get install -y -qq rumur)
	bash model/murphi/run.sh
