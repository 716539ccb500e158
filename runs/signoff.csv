name,figure,value
pfe,bench_backlog_beats_per_cycle,0.9932
pfe,bench_backlog_beats_per_cycle_reads,0.9932
pfe,bench_beats_per_cycle,0.7812
pfe,bench_beats_per_cycle_15_credits,0.7813
pfe,bench_beats_per_cycle_16_credits,0.7812
pfe,bench_cycles,21603
pfe,bench_cycles_per_segment,2
pfe,bench_engine_beats_per_cycle,0.96
pfe,bench_latency_cycles,19
pfe,bench_latency_cycles_15_credits,19
pfe,bench_latency_cycles_16_credits,19
pfe,bench_tready_low_cycles,0
pfe,cell_area_um2,13338.1
pfe,core_area_um2,35159
pfe,die_area_um2,36831.1
pfe,excepted_endpoints,180
pfe,exceptions,16
pfe,hold_slack_ns,0.00399
pfe,max_delays_ns,1
pfe,period_ns,1
pfe,power_mw,130.917
pfe,setup_slack_ns,0.019791
pfe,synth_cells,82330
pfe,timed_endpoints,62096
pfe,wire_length_um,786572
