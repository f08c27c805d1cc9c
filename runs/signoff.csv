name,figure,value
txarb,bench_credit_latency_cycles,7
txarb,bench_empty_latency_cycles,11
txarb,bench_picks_per_kcycle,1000
txarb,bench_tx_beats_per_kcycle,1000
txarb,cell_area_um2,17789.3
txarb,core_area_um2,58695.2
txarb,die_area_um2,61262.9
txarb,excepted_endpoints,352
txarb,exceptions,10
txarb,hold_slack_ns,-0.194506
txarb,max_delays_ns,1.25
txarb,period_ns,1.25
txarb,power_mw,118.128
txarb,setup_slack_ns,-0.706585
txarb,synth_cells,106728
txarb,timed_endpoints,80982
txarb,wire_length_um,1.18655e+06
