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
HANDOFF_SPEF      = $(HANDOFF_WORK)/txarb.spef
HANDOFF_FLOW_SPEF = $(wildcard $(HANDOFF_RESULTS)/6_final.spef)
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
	txarb.gds txarb.lef txarb.v txarb_pg.v txarb.sdc \
	$(foreach corner,$(HANDOFF_CORNERS),txarb_$(corner).lib txarb_$(corner).spef))

.PHONY: handoff handoff-check handoff-clean

handoff: $(HANDOFF_VIEWS) handoff-check

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
$(HANDOFF_OUT)/txarb.gds: $(HANDOFF_RESULTS)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The kit has one set of extraction rules, so the three corners share one
# extraction, from the flow where it wrote one.
ifneq ($(HANDOFF_FLOW_SPEF),)
$(HANDOFF_SPEF): $(HANDOFF_FLOW_SPEF)
	@mkdir -p $(@D)
	cp $< $@
else
$(HANDOFF_SPEF): $(HANDOFF_DATABASE) flow/handoff_parasitics.tcl
	@mkdir -p $(@D)
	$(HANDOFF_RUN) CORNERS=typical RUN_SCRIPT=$(CURDIR)/flow/handoff_parasitics.tcl \
		RUN_LOG_NAME_STEM=handoff_parasitics HANDOFF_SPEF=$(abspath $@)
endif

$(HANDOFF_OUT)/txarb_%.spef: $(HANDOFF_SPEF)
	@mkdir -p $(@D)
	cp $< $@

# ----------------------------------------------------------------------------
# Abstract, netlists and constraints
# ----------------------------------------------------------------------------
$(HANDOFF_OUT)/txarb.lef $(HANDOFF_OUT)/txarb.v $(HANDOFF_OUT)/txarb_pg.v $(HANDOFF_OUT)/txarb.sdc &: \
		$(HANDOFF_DATABASE) $(HANDOFF_SPEF) $(TXARB_SDC_FILES) flow/handoff_views.tcl
	@mkdir -p $(HANDOFF_OUT)
	$(HANDOFF_RUN) CORNERS=typical RUN_SCRIPT=$(CURDIR)/flow/handoff_views.tcl \
		RUN_LOG_NAME_STEM=handoff_views HANDOFF_SPEF=$(abspath $(HANDOFF_SPEF))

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
# The abstract's pins, edges and layers, the models' ports and corners, and
# the netlist and SDC read back alone
handoff-check: $(filter-out %.gds %.spef,$(HANDOFF_VIEWS))
	tclsh flow/handoff_check.tcl $(HANDOFF_OUT) $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef
	$(HANDOFF_RUN) CORNERS=typical RUN_SCRIPT=$(CURDIR)/flow/handoff_reread.tcl \
		RUN_LOG_NAME_STEM=handoff_reread

handoff-clean:
	rm -rf $(HANDOFF_OUT) $(HANDOFF_WORK)
