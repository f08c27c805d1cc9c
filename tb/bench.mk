# ============================================================================
# bench.mk : build and run the txarb testbench locally with Verilator
# ============================================================================

BENCH_DIR     ?= build/bench
BENCH_THREADS ?= 4
BENCH_RUNS    ?= $(shell python3 -c "import json; runs = json.load(open('design.json'))['bench']['plusargs']; \
                   print(' '.join(','.join(word[1:] for word in run.split()) for run in runs))")
BENCH_RTL     ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
BENCH_MODELS  ?= $(wildcard tb/macros/*.v) $(BENCH_DIR)/cells.v
BENCH_SOURCES := tb/txarb_tb.sv $(wildcard tb/txarb_tb_*.svh)
BENCH_DEPTHS  ?= 1 2 3
BENCH_TOP     ?= rtl/txarb.sv
BENCH_LOGS     = $(addprefix $(BENCH_DIR)/run.,$(addsuffix .log,$(BENCH_RUNS)))

BENCH_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                   -Wno-UNOPTFLAT -Wno-ZERODLY --x-initial unique --x-assign unique -Itb -j $(BENCH_THREADS) \
                   --top-module txarb_tb -o bench

.PHONY: bench bench-build bench-trace bench-depth bench-skew bench-order bench-model cases

# ============================================================================
# Build
# ============================================================================

# The sign-off tool models kit cells from Liberty, a local build needs its own
# model of the clock gate.
$(BENCH_DIR)/cells.v:
	mkdir -p $(BENCH_DIR)
	printf '%s\n' 'module ICGx1_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK);' \
	  '  reg enable_latch;' \
	  '  always_latch if (!CLK) enable_latch = ENA | SE;' \
	  '  assign GCLK = CLK & enable_latch;' \
	  'endmodule' > $@

$(BENCH_DIR)/rtl/bench: $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_SOURCES)
	mkdir -p $(BENCH_DIR)/rtl
	$(BENCH_VERILATOR) --Mdir $(BENCH_DIR)/rtl $(BENCH_MODELS) $(BENCH_RTL) tb/txarb_tb.sv \
	  > $(BENCH_DIR)/rtl/build.log 2>&1 \
	  || (grep -m 20 "%Error" $(BENCH_DIR)/rtl/build.log; exit 1)

bench-build: $(BENCH_DIR)/rtl/bench

# ============================================================================
# Every run, side by side, with its verdict and processor time
# ============================================================================

bench: bench-build
	@printf '%s\n' $(BENCH_RUNS) | xargs -P $(BENCH_THREADS) -I RUN sh -c \
	  '$(BENCH_DIR)/rtl/bench +verilator+seed+1 $$(echo RUN | sed "s/^/+/; s/,/ +/g") > $(BENCH_DIR)/run.RUN.log 2>&1; \
	   printf "%-40s %-60s %s\n" RUN "$$(grep -m 1 -E "^BENCH (PASS|FAIL)" $(BENCH_DIR)/run.RUN.log || echo "no verdict")" \
	     "$$(grep -o "cpu [0-9.]* s" $(BENCH_DIR)/run.RUN.log)"'
	@grep -h "^FIGURE" $(BENCH_LOGS)
	@! grep -L "^BENCH PASS" $(BENCH_LOGS) | grep .

# ============================================================================
# Trace of the random run, checked by the reference model
# ============================================================================

bench-trace: bench-build
	$(BENCH_DIR)/rtl/bench +verilator+seed+1 +test=random +trace > $(BENCH_DIR)/trace.random.log 2>&1
	python3 model/txarb_ref.py --check $(BENCH_DIR)/trace.random.log

# ============================================================================
# Throughput and scheduling at each window depth
# ============================================================================

# A bench may not override the design's parameters, so each depth is built
# from a copy of the top with its default changed.
BENCH_DEPTH_RUNS ?= test=workload test=read_alone_writes+deficit_fill+class_pair_rate+posted_withheld+refill_order \
                    test=light_shares test=deep_queue_rate test=stream_bank_rate test=bank_run_rate

bench-depth: $(BENCH_DIR)/cells.v
	@for depth in $(BENCH_DEPTHS); do \
	  mkdir -p $(BENCH_DIR)/depth$$depth; \
	  sed 's/parameter int WINDOW_DEPTH = [0-9]/parameter int WINDOW_DEPTH = '$$depth'/' $(BENCH_TOP) \
	    > $(BENCH_DIR)/depth$$depth/txarb.sv; \
	  $(BENCH_VERILATOR) +define+TXARB_TB_DECISIONS --Mdir $(BENCH_DIR)/depth$$depth/obj $(BENCH_MODELS) \
	    $(filter-out $(BENCH_TOP),$(BENCH_RTL)) $(BENCH_DIR)/depth$$depth/txarb.sv tb/txarb_tb.sv \
	    > $(BENCH_DIR)/depth$$depth/build.log 2>&1 || exit 1; \
	done
	@for depth in $(BENCH_DEPTHS); do \
	  for run in $(BENCH_DEPTH_RUNS); do \
	    $(BENCH_DIR)/depth$$depth/obj/bench +verilator+seed+1 $$(echo $$run | sed "s/^/+/; s/,/ +/g") \
	      > $(BENCH_DIR)/depth$$depth/run.$$run.log 2>&1; \
	    echo "WINDOW_DEPTH $$depth, $$run: $$(grep -h '^FIGURE\|^BENCH' $(BENCH_DIR)/depth$$depth/run.$$run.log | tr '\n' ' ')"; \
	  done; \
	done
	@! grep -L "^BENCH PASS" $(foreach depth,$(BENCH_DEPTHS),$(foreach run,$(BENCH_DEPTH_RUNS),$(BENCH_DIR)/depth$(depth)/run.$(run).log)) | grep .

# ============================================================================
# Configuration reset skewed across the read half
# ============================================================================

# This run forces a net inside the design, which the sign-off bench may not
# reach, so it has a build of its own with only the skew run in it.
SKEW_DIR ?= $(BENCH_DIR)/skew

$(SKEW_DIR)/bench: $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_SOURCES)
	mkdir -p $(SKEW_DIR)
	$(BENCH_VERILATOR) +define+TXARB_TB_SKEW --Mdir $(SKEW_DIR) $(BENCH_MODELS) $(BENCH_RTL) tb/txarb_tb.sv \
	  > $(SKEW_DIR)/build.log 2>&1 \
	  || (grep -m 20 "%Error" $(SKEW_DIR)/build.log; exit 1)

bench-skew: $(SKEW_DIR)/bench
	@$(SKEW_DIR)/bench +verilator+seed+1 +test=cfg_reset_skew > $(SKEW_DIR)/run.log 2>&1; \
	 grep -m 4 "^ERROR" $(SKEW_DIR)/run.log; \
	 grep "^BENCH" $(SKEW_DIR)/run.log; \
	 grep -q "^BENCH PASS" $(SKEW_DIR)/run.log

# ============================================================================
# List order after a refill, judged by the DRR's decisions
# ============================================================================

# refill_order reads the cycle of each DRR decision inside the design, which
# the sign-off bench may not reach, so the order is judged in a build of its
# own; the sign-off bench checks only the run's backlog. 50,000 cycles are
# needed for seed 1 to reach the list-order fault at each depth.
ORDER_DIR ?= $(BENCH_DIR)/order

$(ORDER_DIR)/bench: $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_SOURCES)
	mkdir -p $(ORDER_DIR)
	$(BENCH_VERILATOR) +define+TXARB_TB_DECISIONS --Mdir $(ORDER_DIR) $(BENCH_MODELS) $(BENCH_RTL) tb/txarb_tb.sv \
	  > $(ORDER_DIR)/build.log 2>&1 \
	  || (grep -m 20 "%Error" $(ORDER_DIR)/build.log; exit 1)

bench-order: $(ORDER_DIR)/bench
	@$(ORDER_DIR)/bench +verilator+seed+1 +test=refill_order > $(ORDER_DIR)/run.log 2>&1; \
	 grep -m 4 "^ERROR" $(ORDER_DIR)/run.log; \
	 grep "^BENCH" $(ORDER_DIR)/run.log; \
	 grep -q "^BENCH PASS" $(ORDER_DIR)/run.log

# ============================================================================
# Reference model and case files
# ============================================================================

bench-model:
	python3 model/txarb_ref.py --self-test

cases:
	python3 model/gen_cases.py
