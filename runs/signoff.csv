name,figure,value
biwa_ncm,bench_full_from_ns,26085
biwa_ncm,bench_full_to_ns,42108
biwa_ncm,bench_idle_from_ns,15868
biwa_ncm,bench_idle_to_ns,20573
biwa_ncm,bench_partial_from_ns,24986
biwa_ncm,bench_partial_to_ns,41361
biwa_ncm,bench_pass_cycles,590
biwa_ncm,cell_area_um2,14999.4
biwa_ncm,core_area_um2,51448.4
biwa_ncm,die_area_um2,53454.7
biwa_ncm,excepted_endpoints,108
biwa_ncm,exceptions,20
biwa_ncm,hold_slack_ns,0.014812
biwa_ncm,max_delays_ns,10.941
biwa_ncm,period_ns,0.941
biwa_ncm,power_mw,72.9194
biwa_ncm,setup_slack_ns,0.031587
biwa_ncm,synth_cells,78906
biwa_ncm,timed_endpoints,81582
biwa_ncm,wire_length_um,585348
