# ============================================================================
# dft.mk : scan shift and four-state reset simulations of the final netlist
# ============================================================================

DFT_RESULTS  ?= build/flow/results/asap7/txarb/base
DFT_DATABASE ?= $(DFT_RESULTS)/6_final.odb
DFT_CHAINS   ?= $(DFT_RESULTS)/scan_chains.txt
DFT_BUILD    ?= build/dft
DFT_THREADS  ?= 2

DFT_MACROS    = $(wildcard tb/macros/*.v)
DFT_LIBERTY   = $(FLOW_HOME)/platforms/asap7/lib/NLDM
DFT_KIT       = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
DFT_OPENROAD  = TMPDIR=/tmp openroad -no_init -no_splash -threads 1 -exit

DFT_VERILATOR = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                -Wno-UNOPTFLAT -Wno-MULTIDRIVEN -j $(DFT_THREADS) --top-module scan_shift_tb -o scan_shift

.PHONY: check-scan check-xprop check-scan-fault check-xprop-fault

# ----------------------------------------------------------------------------
# Netlist and cell models
# ----------------------------------------------------------------------------
# The netlist is always written again, so a new database is never missed.
.PHONY: $(DFT_BUILD)/txarb.v
$(DFT_BUILD)/txarb.v:
	mkdir -p $(@D)
	test -f $(DFT_DATABASE) || (echo "dft: no database $(DFT_DATABASE)"; exit 1)
	DATABASE=$(DFT_DATABASE) NETLIST=$@ $(DFT_OPENROAD) scripts/scan_shift_netlist.tcl > $(DFT_BUILD)/netlist.log 2>&1 \
	  || (tail -5 $(DFT_BUILD)/netlist.log; exit 1)

# Every threshold voltage has the same functions, so the typical views of the
# three give all the cells.
$(DFT_BUILD)/liberty_cells.v:
	mkdir -p $(@D)
	TMPDIR=/tmp yosys -q -p "$(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE,\
	  read_liberty -ignore_miss_func $(wildcard $(DFT_LIBERTY)/asap7sc7p5t_$(group)_$(vt)_TT_nldm_*.lib.gz);) \
	  read_liberty -ignore_miss_func $(DFT_LIBERTY)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib;) \
	  write_verilog -noattr $@"

# ----------------------------------------------------------------------------
# Scan shift, Verilator
# ----------------------------------------------------------------------------
# $(1) folder, $(2) netlist
define dft_scan_build
	python3 scripts/scan_shift.py --netlist $(2) --chains $(DFT_CHAINS) --table $(1)/scan_chains.svh \
	  --support-cells $(1)/support_cells.v --models $(DFT_BUILD)/liberty_cells.v $(DFT_MACROS)
	$(DFT_VERILATOR) -I$(1) --Mdir $(1)/obj $(DFT_BUILD)/liberty_cells.v $(1)/support_cells.v $(DFT_MACROS) \
	  $(2) scripts/scan_shift_tb.sv > $(1)/build.log 2>&1 || (grep -m 20 "%Error" $(1)/build.log; exit 1)
endef

check-scan: $(DFT_BUILD)/txarb.v $(DFT_BUILD)/liberty_cells.v
	mkdir -p $(DFT_BUILD)/scan
	$(call dft_scan_build,$(DFT_BUILD)/scan,$(DFT_BUILD)/txarb.v)
	$(DFT_BUILD)/scan/obj/scan_shift > $(DFT_BUILD)/scan/run.log 2>&1; status=$$?; \
	  grep "^chain" $(DFT_BUILD)/scan/run.log; grep -h "SCAN" $(DFT_BUILD)/scan/run.log; \
	  test $$status -eq 0 && test "$$(grep -c '^chain.* PASS$$' $(DFT_BUILD)/scan/run.log)" -eq 17 \
	  && grep -q "^SCAN PASS" $(DFT_BUILD)/scan/run.log

# Two chains broken on purpose. The shift test must report exactly those.
check-scan-fault: $(DFT_BUILD)/liberty_cells.v
	mkdir -p $(DFT_BUILD)/scan_fault
	DATABASE=$(DFT_DATABASE) CHAINS=$(DFT_CHAINS) NETLIST=$(DFT_BUILD)/scan_fault/txarb.v \
	  $(DFT_OPENROAD) scripts/scan_shift_fault.tcl > $(DFT_BUILD)/scan_fault/netlist.log 2>&1 \
	  || (tail -5 $(DFT_BUILD)/scan_fault/netlist.log; exit 1)
	$(call dft_scan_build,$(DFT_BUILD)/scan_fault,$(DFT_BUILD)/scan_fault/txarb.v)
	! $(DFT_BUILD)/scan_fault/obj/scan_shift > $(DFT_BUILD)/scan_fault/run.log 2>&1
	grep "^chain.* FAIL" $(DFT_BUILD)/scan_fault/run.log
	test "$$(grep '^chain.* FAIL' $(DFT_BUILD)/scan_fault/run.log | awk '{print $$2}' | tr '\n' ' ')" = "3 9 "

# ----------------------------------------------------------------------------
# Four-state reset, Icarus
# ----------------------------------------------------------------------------
# $(1) folder, $(2) netlist
define dft_xprop_run
	python3 scripts/xprop_cells.py --kit $(DFT_KIT) --netlist $(2) --out $(1)/kit_cells.v
	iverilog -g2012 -o $(1)/xprop.vvp -s xprop_tb scripts/xprop_tb.sv $(2) $(1)/kit_cells.v $(DFT_MACROS) \
	  > $(1)/build.log 2>&1 || (grep -v "sorry: ifnone" $(1)/build.log | head -20; exit 1)
	vvp -n $(1)/xprop.vvp > $(1)/run.log 2>&1; echo $$? > $(1)/status
endef

check-xprop: $(DFT_BUILD)/txarb.v
	mkdir -p $(DFT_BUILD)/xprop
	$(call dft_xprop_run,$(DFT_BUILD)/xprop,$(DFT_BUILD)/txarb.v)
	grep -v "^VCD\|finish called" $(DFT_BUILD)/xprop/run.log
	test "$$(cat $(DFT_BUILD)/xprop/status)" -eq 0 && grep -q "^XPROP PASS" $(DFT_BUILD)/xprop/run.log

# The tx_valid flop with its D pin open. The check must name tx_valid.
check-xprop-fault:
	mkdir -p $(DFT_BUILD)/xprop_fault
	DATABASE=$(DFT_DATABASE) NETLIST=$(DFT_BUILD)/xprop_fault/txarb.v \
	  $(DFT_OPENROAD) scripts/xprop_fault.tcl > $(DFT_BUILD)/xprop_fault/netlist.log 2>&1 \
	  || (tail -5 $(DFT_BUILD)/xprop_fault/netlist.log; exit 1)
	$(call dft_xprop_run,$(DFT_BUILD)/xprop_fault,$(DFT_BUILD)/xprop_fault/txarb.v)
	grep -v "^VCD\|finish called" $(DFT_BUILD)/xprop_fault/run.log
	test "$$(cat $(DFT_BUILD)/xprop_fault/status)" -ne 0 && grep -q "^tx_valid .*unknown.*FAIL" $(DFT_BUILD)/xprop_fault/run.log
