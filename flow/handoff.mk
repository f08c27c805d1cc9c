# ============================================================================
# handoff.mk : hand-off views of txarb for chip integration
# ============================================================================

# Included by the Makefile after flow.mk. HANDOFF_RESULTS names the results
# folder that holds the final database, and HANDOFF_STAGE placed lets a
# placed database stand in during development (placement parasitics and
# ideal clocks, no GDS).
HANDOFF_RESULTS  ?= $(FLOW_RESULTS)
HANDOFF_DATABASE ?= $(HANDOFF_RESULTS)/6_final.odb
HANDOFF_STAGE    ?= routed
HANDOFF_OUT      ?= $(CURDIR)/build/handoff
HANDOFF_WORK     ?= $(CURDIR)/build/handoff_work
HANDOFF_THREADS  ?= 2

HANDOFF_CORNERS   = ss tt ff
HANDOFF_MODES     = func shift
TXARB_SDC_FILES   = flow/txarb.sdc flow/handoff_constraints.tcl

# One flow session, with the folders of this hand-off
HANDOFF_RUN = $(ORFS) run NUM_CORES=$(HANDOFF_THREADS) \
	RESULTS_DIR=$(abspath $(HANDOFF_WORK)) LOG_DIR=$(abspath $(HANDOFF_WORK)) \
	REPORTS_DIR=$(abspath $(HANDOFF_WORK)) OBJECTS_DIR=$(abspath $(HANDOFF_WORK)) \
	HANDOFF_DATABASE=$(abspath $(HANDOFF_DATABASE)) HANDOFF_STAGE=$(HANDOFF_STAGE) \
	HANDOFF_OUT=$(abspath $(HANDOFF_OUT)) HANDOFF_WORK=$(abspath $(HANDOFF_WORK))

# ORFS names its corners slow, typical and fast
handoff_flow_corner = $(if $(filter ss,$(1)),slow,$(if $(filter tt,$(1)),typical,fast))

HANDOFF_VIEWS = $(addprefix $(HANDOFF_OUT)/, \
	txarb.gds txarb.lef txarb.v txarb_pg.v \
	$(foreach mode,$(HANDOFF_MODES),txarb_$(mode).sdc) \
	$(foreach corner,$(HANDOFF_CORNERS),txarb_$(corner).lib txarb_$(corner).spef))

.PHONY: handoff handoff-check handoff-check-fault handoff-clean risk-report

handoff: $(HANDOFF_VIEWS)
	$(MAKE) handoff-check

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
$(HANDOFF_OUT)/txarb.gds: $(HANDOFF_RESULTS)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# A routed database gets sign-off's own extraction, one file per corner.
# Sign-off reads the database that $(CONFIG) names, so the recipe first makes
# sure that it is the one of this hand-off.
ifeq ($(HANDOFF_STAGE),routed)
HANDOFF_SIGNOFF  = $(HANDOFF_WORK)/signoff
SIGNOFF_DATABASE = $(shell sed -n 's/^odb *= *"\(.*\)"/\1/p' $(CONFIG))
HANDOFF_SPEF_ss  = $(HANDOFF_SIGNOFF)/parasitics/SS.spef
HANDOFF_SPEF_tt  = $(HANDOFF_SIGNOFF)/parasitics/TT.spef
HANDOFF_SPEF_ff  = $(HANDOFF_SIGNOFF)/parasitics/FF.spef

$(HANDOFF_SPEF_ss) $(HANDOFF_SPEF_tt) $(HANDOFF_SPEF_ff) &: $(HANDOFF_DATABASE)
	cmp -s $(SIGNOFF_DATABASE) $(HANDOFF_DATABASE) || \
		(echo "handoff: $(CONFIG) names $(SIGNOFF_DATABASE), not $(HANDOFF_DATABASE)"; exit 1)
	$(SIGNOFF) run $(CONFIG) --only parasitics -j $(HANDOFF_THREADS) --out $(HANDOFF_SIGNOFF)
else
HANDOFF_SPEF_ss  = $(HANDOFF_WORK)/txarb.spef
HANDOFF_SPEF_tt  = $(HANDOFF_WORK)/txarb.spef
HANDOFF_SPEF_ff  = $(HANDOFF_WORK)/txarb.spef

$(HANDOFF_WORK)/txarb.spef: $(HANDOFF_DATABASE) flow/handoff_parasitics.tcl
	@mkdir -p $(@D)
	$(HANDOFF_RUN) CORNERS=typical RUN_SCRIPT=$(CURDIR)/flow/handoff_parasitics.tcl \
		RUN_LOG_NAME_STEM=handoff_parasitics HANDOFF_SPEF=$(abspath $@)
endif

$(HANDOFF_OUT)/txarb_ss.spef: $(HANDOFF_SPEF_ss)
$(HANDOFF_OUT)/txarb_tt.spef: $(HANDOFF_SPEF_tt)
$(HANDOFF_OUT)/txarb_ff.spef: $(HANDOFF_SPEF_ff)
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/txarb_$(corner).spef):
	@mkdir -p $(@D)
	cp $^ $@

# ----------------------------------------------------------------------------
# Abstract and netlists
# ----------------------------------------------------------------------------
$(HANDOFF_OUT)/txarb.lef $(HANDOFF_OUT)/txarb.v $(HANDOFF_OUT)/txarb_pg.v &: \
		$(HANDOFF_DATABASE) flow/handoff_views.tcl
	@mkdir -p $(HANDOFF_OUT)
	$(HANDOFF_RUN) CORNERS=typical RUN_SCRIPT=$(CURDIR)/flow/handoff_views.tcl \
		RUN_LOG_NAME_STEM=handoff_views

# ----------------------------------------------------------------------------
# Constraints, one session a mode
# ----------------------------------------------------------------------------
$(HANDOFF_OUT)/txarb_%.sdc: $(HANDOFF_OUT)/txarb_tt.spef $(HANDOFF_DATABASE) $(TXARB_SDC_FILES) \
		flow/handoff_sdc.tcl
	$(HANDOFF_RUN) CORNERS=typical RUN_SCRIPT=$(CURDIR)/flow/handoff_sdc.tcl \
		RUN_LOG_NAME_STEM=handoff_sdc_$* HANDOFF_MODE=$* HANDOFF_SPEF=$(abspath $<)

# ----------------------------------------------------------------------------
# Timing models, one session a corner
# ----------------------------------------------------------------------------
$(HANDOFF_OUT)/txarb_%.lib: $(HANDOFF_OUT)/txarb_%.spef $(HANDOFF_DATABASE) $(TXARB_SDC_FILES) \
		flow/handoff_model.tcl
	$(HANDOFF_RUN) CORNERS=$(call handoff_flow_corner,$*) RUN_SCRIPT=$(CURDIR)/flow/handoff_model.tcl \
		RUN_LOG_NAME_STEM=handoff_model_$* HANDOFF_CORNER=$* \
		HANDOFF_SPEF=$(abspath $<) HANDOFF_LIBERTY=$(abspath $@)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# The views as files (pin sides, layers, arcs, constraint forms), the layers
# of the GDS, and the netlist with each mode's SDC read back alone. Every
# check runs, so one miss does not hide the others.
handoff-check:
	@status=0; \
	tclsh flow/handoff_check.tcl $(HANDOFF_OUT) $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef || status=1; \
	$(PYTHON_EXE) scripts/check_layers.py $(HANDOFF_RESULTS) --gds $(HANDOFF_OUT)/txarb.gds \
		--lef $(HANDOFF_OUT)/txarb.lef --work $(HANDOFF_WORK) || status=1; \
	for mode in $(HANDOFF_MODES); do \
		$(MAKE) --no-print-directory handoff-reread-$$mode || status=1; \
	done; \
	exit $$status

handoff-reread-%:
	$(HANDOFF_RUN) CORNERS=typical RUN_SCRIPT=$(CURDIR)/flow/handoff_reread.tcl \
		RUN_LOG_NAME_STEM=handoff_reread_$* HANDOFF_MODE=$*

# Copies of the views with planted faults (flow/handoff_fault.tcl). Both
# checks must fail, and name every fault.
HANDOFF_FAULT = $(CURDIR)/build/handoff_fault
HANDOFF_FAULT_LINES = \
	"abstract: pin dma_valid touches {south}, not north" \
	"abstract: 1 shape(s) on M8" \
	"abstract: pin dma_ready is on M8" \
	"model: txarb_tt.lib gives tx_valid no arc" \
	"sdc: txarb_func.sdc gives a set_input_delay whose delay is not a number" \
	"sdc: txarb_func.sdc names tx_ready_fault, which is no port of txarb.v" \
	"sdc: txarb_shift.sdc holds a pin by case analysis"

handoff-check-fault:
	tclsh flow/handoff_fault.tcl $(HANDOFF_OUT) $(HANDOFF_WORK) $(HANDOFF_FAULT)
	! tclsh flow/handoff_check.tcl $(HANDOFF_FAULT)/views $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef \
		> $(HANDOFF_FAULT)/check.log
	grep "^CHECK FAIL" $(HANDOFF_FAULT)/check.log
	for line in $(HANDOFF_FAULT_LINES); do \
		grep -q -F "CHECK FAIL $$line" $(HANDOFF_FAULT)/check.log || { echo "missed: $$line"; exit 1; }; \
	done
	! $(MAKE) --no-print-directory HANDOFF_OUT=$(HANDOFF_FAULT)/views HANDOFF_WORK=$(HANDOFF_FAULT)/work \
		handoff-reread-func > $(HANDOFF_FAULT)/reread.log 2>&1
	grep -E "STA-[0-9]+|^handoff_reread:" $(HANDOFF_FAULT)/reread.log
	grep -q -E "STA-[0-9]+.*tx_ready_fault" $(HANDOFF_FAULT)/reread.log

handoff-clean:
	rm -rf $(HANDOFF_OUT) $(HANDOFF_WORK) $(HANDOFF_FAULT)

# ----------------------------------------------------------------------------
# Known risks
# ----------------------------------------------------------------------------
# The two one-cycle loops, the payload read across the strip with the M6
# tracks over the payload row, and the drop at the assumed bumps, from the
# final database with sign-off's parasitics at SS in func. The drop is read
# from the report of a sign-off run that included the ir check.
RISK_REPORT_JSON ?= build/signoff/txarb/report.json
RISK_OUT         ?= $(CURDIR)/build/risks

risk-report: $(HANDOFF_OUT)/txarb_ss.spef
	@mkdir -p $(RISK_OUT)
	$(HANDOFF_RUN) CORNERS=slow RUN_SCRIPT=$(CURDIR)/flow/report_risks.tcl \
		RUN_LOG_NAME_STEM=report_risks HANDOFF_SPEF=$(abspath $<) \
		RISK_REPORT_JSON=$(abspath $(RISK_REPORT_JSON)) RISK_REPORT=$(RISK_OUT)/risks.txt
