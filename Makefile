# ============================================================================
# Makefile : build, check and sign off the txarb block
# ============================================================================
SHELL        := /bin/bash
.DEFAULT_GOAL := help
export TMPDIR ?= /tmp

CONFIG       := signoff/txarb.toml
SIGNOFF      ?= signoff

-include flow/flow.mk
-include tb/bench.mk

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
.PHONY: help check-lock check-function check-early signoff test model

help:
	@echo "make test        CI checks: lock, design, bench, flow through global placement, early sign-off"
	@echo "make signoff     full rebuild to GDS and the whole sign-off"
	@echo "make model       Murphi models (outside CI)"

check-lock:
	$(SIGNOFF) lock

check-function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants -j 8 --out build/signoff-function

check-early: flow-ci
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_RESULTS)/3_3_place_gp.odb --out build/signoff-early

test: check-lock check-function flow-ci check-early

# The flow after placement still runs the stock clock tree and routing steps.
signoff: flow-platform
	$(ORFS)
	$(SIGNOFF) run $(CONFIG) -j $(FLOW_THREADS)

# ----------------------------------------------------------------------------
# Murphi models, outside CI
# ----------------------------------------------------------------------------
model:
	command -v rumur >/dev/null || (apt-get update -qq && apt-get install -y -qq rumur)
	bash model/murphi/run.sh
