# Jeddah-TXARB transmit arbiter: sign-off limits from the specification
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeram_256x128 = 2.5
macro_mw.fakeram7_256x34 = 1.0
macro_mw.fakeram7_256x32 = 1.0
macro_mw.fakeregfile_128x64 = 1.0

# Clocks by mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.12]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "cfg_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.12]

# Port budgets by interface, functional mode
[[timing.port]]
name = "dma_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.56]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "fc_*"
modes = ["func"]
input_ns = [0.0, 0.625]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "tx_*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.68]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "cfg_pkt_*"
modes = ["func"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Other ports, functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.56]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Every port, scan shift at 100 MHz
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Throughput and latency from the testbench
[[goal]]
figure = "bench_tx_beats_per_kcycle"
min = 990

[[goal]]
figure = "bench_picks_per_kcycle"
min = 990

[[goal]]
figure = "bench_credit_latency_cycles"
max = 8

[[goal]]
figure = "bench_empty_latency_cycles"
max = 12

# Outline fixed at RTL freeze: the 4:1 strip that 52% utilization gives for
# the freeze synthesis (30,880 um2 of cells and macros, die 501.1 x 124.8 um)
[[goal]]
figure = "die_area_um2"
max = 62540
