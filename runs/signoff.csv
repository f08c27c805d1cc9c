name,figure,value
txarb,bench_credit_latency_cycles,7
txarb,bench_empty_latency_cycles,11
txarb,bench_picks_per_kcycle,1000
txarb,bench_tx_beats_per_kcycle,1000
txarb,cell_area_um2,17076.8
txarb,core_area_um2,58279.5
txarb,die_area_um2,60900.4
txarb,excepted_endpoints,352
txarb,exceptions,10
txarb,hold_slack_ns,0.001209
txarb,max_delays_ns,1.25
txarb,period_ns,1.25
txarb,power_mw,115.925
txarb,setup_slack_ns,0.020572
txarb,synth_cells,107925
txarb,timed_endpoints,77202
txarb,wire_length_um,1.22576e+06
