# ============================================================================
# flow.mk : make targets for the txarb implementation flow
# ============================================================================

FLOW_THREADS  ?= 8
FLOW_WORK     ?= $(CURDIR)/build/flow
FLOW_PLATFORM  = $(CURDIR)/build/platform/asap7_m7
FLOW_RESULTS   = $(FLOW_WORK)/results/asap7/txarb/base
FLOW_REPORTS   = $(FLOW_WORK)/reports/asap7/txarb/base
FLOW_LOGS      = $(FLOW_WORK)/logs/asap7/txarb/base

# The platform sets DONT_USE_CELLS with '=', so additions go on the command
# line. DFFHQx4 and DFFLQx4 have no scan twin and must not be mapped, and
# synthesis maps neither scan flops nor clock gates. After synthesis the
# repair may size both, since the port registers need a stronger SDFH.
FLOW_DONT_USE_SYNTH = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*
FLOW_DONT_USE       = *x1p*_ASAP7* *xp*_ASAP7* SDFL* DFFHQx4_ASAP7* DFFLQx4_ASAP7*

# Yosys's ABC hangs where TERM is unset or dumb and TMPDIR is long. The stock
# makefile writes some stage outputs as side effects, so it runs serially even
# under a parallel make.
ORFS_BASE = TMPDIR=/tmp TERM=xterm $(MAKE) -j 1 -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) \
	NUM_CORES=$(FLOW_THREADS)
ORFS_SYNTH = $(ORFS_BASE) DONT_USE_CELLS="$(FLOW_DONT_USE_SYNTH)"
ORFS       = $(ORFS_BASE) DONT_USE_CELLS="$(FLOW_DONT_USE)"

OPENROAD = TMPDIR=/tmp openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit

.PHONY: flow-platform flow-synth flow-floorplan flow-place flow-ci flow-reports flow-clean power-sources

# ----------------------------------------------------------------------------
# Run-time platform
# ----------------------------------------------------------------------------
flow-platform:
	tclsh flow/cut_stack.tcl $(FLOW_HOME)/platforms/asap7 $(FLOW_PLATFORM)

# ----------------------------------------------------------------------------
# Flow stages
# ----------------------------------------------------------------------------
flow-synth: flow-platform
	$(ORFS_SYNTH) synth

flow-floorplan: flow-synth
	$(ORFS) floorplan

flow-place: flow-synth
	$(ORFS) place
	$(MAKE) flow-reports

# Placement figures: setup at the slow corner and hold at the fast one, each
# alone in its session, the cell mix and a trial global route, the IR
# estimate at the assumed bumps at the typical corner, and a picture.
FLOW_LEFS = $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(FLOW_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,fakeram_256x128 fakeram7_256x34 fakeram7_256x32 fakeregfile_128x64,$(FLOW_PLATFORM)/lef/$(macro).lef)

flow-reports:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=report_place_slow CORNERS=slow
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=report_place_fast CORNERS=fast
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ir_place.tcl RUN_LOG_NAME_STEM=ir_place CORNERS=typical
	klayout -zz -r flow/layout_image.py -rd layout=$(FLOW_RESULTS)/3_place.def \
		-rd lefs="$(FLOW_LEFS)" -rd png=$(FLOW_REPORTS)/place.png

# Picture of the routed block
flow-picture:
	klayout -zz -r flow/layout_image.py -rd layout=$(FLOW_RESULTS)/6_final.def \
		-rd lefs="$(FLOW_LEFS)" -rd png=$(FLOW_REPORTS)/final.png -rd wires=1

# ----------------------------------------------------------------------------
# Assumed bump feed points for sign-off
# ----------------------------------------------------------------------------
# The feed points follow the die and the M7 straps only, so they are taken
# from the floorplan and kept in signoff/, where sign-off reads them.
power-sources: $(FLOW_RESULTS)/2_floorplan.odb
	RESULTS_DIR=$(FLOW_RESULTS) TXARB_ROOT=$(CURDIR) $(OPENROAD) flow/power_sources_floorplan.tcl
	cp $(FLOW_RESULTS)/power_sources.toml signoff/power_sources.toml

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# Through global placement, then the flow's own failures and the floorplan
# and scan targets. Each check exits non-zero on a miss. Shift mode is left
# out here: its test enable holds every clock gate open, and OpenSTA then
# passes no clock edge through the gate, so the gated flops read as
# unconstrained although sign-off times them.
#
# CI places without the placer's timing mode, whose repair took 13 of the
# 17.6 minutes of global placement and adds nothing that these checks read.
# The CI placement has its own folder, so that make signoff never continues
# from it.
FLOW_CI_WORK    = $(CURDIR)/build/flow-ci
FLOW_CI_RESULTS = $(FLOW_CI_WORK)/results/asap7/txarb/base
FLOW_CI_CHECKS  = flow-ci-check-flow flow-ci-check-func flow-ci-floorplan flow-ci-floorplan-fault

.PHONY: flow-ci-place $(FLOW_CI_CHECKS)

flow-ci flow-ci-place $(FLOW_CI_CHECKS): FLOW_WORK = $(FLOW_CI_WORK)

flow-ci-place: flow-synth
	$(ORFS) GPL_TIMING_DRIVEN=0 $(FLOW_RESULTS)/3_3_place_gp.odb

flow-ci-check-flow flow-ci-check-func: flow-ci-check-%: flow-ci-place
	SIGNOFF_MODE=$* $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_flow.tcl RUN_LOG_NAME_STEM=check_flow_$*

flow-ci-floorplan: flow-ci-place
	RESULTS_DIR=$(FLOW_RESULTS) REPORTS_DIR=$(FLOW_REPORTS) $(OPENROAD) scripts/check_floorplan.tcl

# The floorplan check must fail on two bad inputs: a utilization target that
# the placement misses with no open item listing it, and a listed
# utilization miss whose target is met (open-item lists in tests/cases).
flow-ci-floorplan-fault: flow-ci-place
	mkdir -p $(FLOW_CI_WORK)/checks
	@RESULTS_DIR=$(FLOW_RESULTS) REPORTS_DIR=$(FLOW_REPORTS) TARGET_UTILIZATION=30 \
	  PENDING_FILE=tests/cases/pending_none $(OPENROAD) scripts/check_floorplan.tcl \
	  > $(FLOW_CI_WORK)/checks/floorplan_unlisted.log 2>&1; status=$$?; \
	  grep "^CHECK FAIL utilization" $(FLOW_CI_WORK)/checks/floorplan_unlisted.log; \
	  test $$status -eq 1 && grep -q "^CHECK FAIL utilization" $(FLOW_CI_WORK)/checks/floorplan_unlisted.log
	@RESULTS_DIR=$(FLOW_RESULTS) REPORTS_DIR=$(FLOW_REPORTS) UTILIZATION_TOLERANCE=60 \
	  PENDING_FILE=tests/cases/pending_utilization $(OPENROAD) scripts/check_floorplan.tcl \
	  > $(FLOW_CI_WORK)/checks/floorplan_stale.log 2>&1; status=$$?; \
	  grep "^CHECK FAIL utilization" $(FLOW_CI_WORK)/checks/floorplan_stale.log; \
	  test $$status -eq 1 && grep -q "^CHECK FAIL utilization is listed" $(FLOW_CI_WORK)/checks/floorplan_stale.log

flow-ci: $(FLOW_CI_CHECKS)

flow-clean:
	rm -rf $(FLOW_WORK) $(FLOW_CI_WORK)
