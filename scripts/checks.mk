# ============================================================================
# checks.mk : own checks of targets that sign-off leaves out
# ============================================================================

CHECK_RESULTS ?= build/flow/results/asap7/txarb/base
CHECK_ODB     ?= 6_final.odb
CHECK_LEF     ?= build/handoff/txarb.lef
CHECK_WORK    ?= build/checks
CHECK_THREADS ?= 2
CHECK_CORNERS ?= slow typical fast
PYTHON_EXE    ?= python3

CHECK_OPENROAD = RESULTS_DIR=$(CHECK_RESULTS) CHECK_ODB=$(CHECK_ODB) TMPDIR=/tmp \
	openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit

OWN_CHECKS = check-vt-mix check-layers check-outline check-instances check-clocks

.PHONY: own-checks $(OWN_CHECKS) check-instances-fault

# ----------------------------------------------------------------------------
# All checks
# ----------------------------------------------------------------------------
# Every check runs, so one miss does not hide the figures of the others.
own-checks:
	@status=0; \
	for check in $(OWN_CHECKS); do \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || status=1; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Database checks
# ----------------------------------------------------------------------------
check-vt-mix:
	$(CHECK_OPENROAD) scripts/check_vt_mix.tcl

check-outline:
	$(CHECK_OPENROAD) scripts/check_outline.tcl

check-instances:
	$(CHECK_OPENROAD) scripts/check_instances.tcl

# The first estimate of 50,000 as the planned size, with no open item listed.
# The check must fail on it.
check-instances-fault:
	mkdir -p $(CHECK_WORK)
	PLANNED_INSTANCES=50000 PENDING_FILE=tests/cases/pending_none $(CHECK_OPENROAD) scripts/check_instances.tcl > $(CHECK_WORK)/instances_fault.log 2>&1; \
	  status=$$?; grep "^check_instances" $(CHECK_WORK)/instances_fault.log; \
	  test $$status -eq 1 && grep -q "planned 50000 and 15%): FAIL$$" $(CHECK_WORK)/instances_fault.log

# ----------------------------------------------------------------------------
# Layers in the GDS, the abstract and the DEF
# ----------------------------------------------------------------------------
check-layers:
	$(PYTHON_EXE) scripts/check_layers.py $(CHECK_RESULTS) --lef $(CHECK_LEF) --work $(CHECK_WORK)

# ----------------------------------------------------------------------------
# Clocks, one session per corner
# ----------------------------------------------------------------------------
check-clocks:
	@status=0; \
	for corner in $(CHECK_CORNERS); do \
		CHECK_ODB=$(CHECK_ODB) $(ORFS) NUM_CORES=$(CHECK_THREADS) RESULTS_DIR=$(abspath $(CHECK_RESULTS)) \
			run RUN_SCRIPT=$(CURDIR)/scripts/check_clocks.tcl RUN_LOG_NAME_STEM=check_clocks_$$corner \
			CORNERS=$$corner || status=1; \
	done; \
	exit $$status
