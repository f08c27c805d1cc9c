# ============================================================================
# eco.mk : repair and incremental route of the routed block
# ============================================================================

# The ECO starts from the detailed route's own database, kept as
# 5_2_route_pre_eco.odb, and writes its result as 5_2_route.odb, so that fill
# and the final report continue from it. The stamp tells an ECO result from a
# new detailed route, which must be kept again before the next ECO.
ECO_THREADS ?= 3
ECO_STAMP    = $(FLOW_RESULTS)/5_2_route_eco.done

.PHONY: flow-eco

flow-eco:
	@if [ ! -f $(ECO_STAMP) ] || [ $(FLOW_RESULTS)/5_2_route.odb -nt $(ECO_STAMP) ]; then \
		cp $(FLOW_RESULTS)/5_2_route.odb $(FLOW_RESULTS)/5_2_route_pre_eco.odb; \
	fi
	rm -f $(FLOW_RESULTS)/5_2_route_eco.odb
	$(ORFS) NUM_CORES=$(ECO_THREADS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_2_route_eco
	mv $(FLOW_RESULTS)/5_2_route_eco.odb $(FLOW_RESULTS)/5_2_route.odb
	touch $(ECO_STAMP)
