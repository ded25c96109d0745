name,figure,value
tapir_bank,bench_bank_lines_per_kcycle,250
tapir_bank,bench_burst_pairs_lines_per_kcycle,1000
tapir_bank,bench_burst_quads_lines_per_kcycle,799
tapir_bank,bench_commit_latency_cycles,6
tapir_bank,bench_lines_per_kcycle,1000
tapir_bank,bench_random_lines_per_kcycle,971
tapir_bank,cell_area_um2,4085.24
tapir_bank,core_area_um2,9722.13
tapir_bank,die_area_um2,10451.5
tapir_bank,excepted_endpoints,0
tapir_bank,exceptions,2
tapir_bank,hold_slack_ns,0.009045
tapir_bank,period_ns,1.176
tapir_bank,power_mw,22.8892
tapir_bank,setup_slack_ns,0.015196
tapir_bank,synth_cells,23460
tapir_bank,timed_endpoints,20162
tapir_bank,wire_length_um,187156
tapir_rob,bench_bank_lines_per_kcycle,250
tapir_rob,bench_burst_pairs_lines_per_kcycle,1000
tapir_rob,bench_burst_quads_lines_per_kcycle,799
tapir_rob,bench_commit_latency_cycles,6
tapir_rob,bench_lines_per_kcycle,1000
tapir_rob,bench_random_lines_per_kcycle,971
tapir_rob,cell_area_um2,11651.3
tapir_rob,core_area_um2,144670
tapir_rob,die_area_um2,144670
tapir_rob,excepted_endpoints,24
tapir_rob,exceptions,5
tapir_rob,hold_slack_ns,-0.001618
tapir_rob,max_delays_ns,1.176
tapir_rob,period_ns,1.176
tapir_rob,power_mw,222.936
tapir_rob,setup_slack_ns,0.013803
tapir_rob,synth_cells,51467
tapir_rob,timed_endpoints,67263
tapir_rob,wire_length_um,2.32918e+06
