name,figure,value
nr_demosaic,bench_cycles,40218
nr_demosaic,bench_latency_cycles,25
nr_demosaic,bench_mpix_per_s,78.003
nr_demosaic,cell_area_um2,417477
nr_demosaic,core_area_um2,4.04318e+06
nr_demosaic,die_area_um2,4.14674e+06
nr_demosaic,excepted_endpoints,24715
nr_demosaic,exceptions,10
nr_demosaic,hold_slack_ns,0.074843
nr_demosaic,max_delays_ns,97.82
nr_demosaic,period_ns,12.82
nr_demosaic,power_mw,94.9775
nr_demosaic,setup_slack_ns,0.290721
nr_demosaic,synth_cells,26758
nr_demosaic,timed_endpoints,35283
nr_demosaic,wire_length_um,2.52401e+06
