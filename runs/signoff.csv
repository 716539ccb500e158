name,figure,value
pfe,bench_beats_per_cycle,0.7812
pfe,bench_beats_per_cycle_15_credits,0.7812
pfe,bench_beats_per_cycle_16_credits,0.7812
pfe,bench_cycles,21604
pfe,bench_engine_beats_per_cycle,0.9481
pfe,bench_latency_cycles,20
pfe,bench_latency_cycles_15_credits,20
pfe,bench_latency_cycles_16_credits,20
pfe,bench_tready_low_cycles,0
pfe,cell_area_um2,13317.2
pfe,core_area_um2,35159
pfe,die_area_um2,36831.1
pfe,excepted_endpoints,126
pfe,exceptions,16
pfe,hold_slack_ns,0.004243
pfe,max_delays_ns,1
pfe,period_ns,1
pfe,power_mw,129.97
pfe,setup_slack_ns,0.037899
pfe,synth_cells,87276
pfe,timed_endpoints,61736
pfe,wire_length_um,757910
